# PORT GROUPS
# name, direction, compared with flat timing, ports
# The resets are bounded by set_max_delay -ignore_clock_latency, which a model cannot follow because
# it folds the clock latency into its arcs, so they are reported but not compared.
set port_groups {
  adc_in   in  yes {adc_data[*] adc_valid[*] adc_mark[*]}
  fft_in   in  yes {fft_ready}
  bin_in   in  yes {bin_data[*] bin_index[*] bin_carrier[*] bin_valid}
  reg_in   in  yes {reg_req reg_write reg_addr[*] reg_wdata[*]}
  scan_in  in  yes {scan_in[*]}
  rst_in   in  no  {rst_core_n rst_adc_n rst_reg_n}
  fft_out  out yes {fft_data[*] fft_carrier[*] fft_start fft_valid}
  rate_out out yes {rate_word[*] rate_strobe}
  reg_out  out yes {reg_ack reg_rdata[*]}
  scan_out out yes {scan_out[*]}
}

# Worst setup and hold slack of each group, one line each: group, check, slack in ps, compared.
proc write_port_slacks {file_name} {
  set out [open $file_name w]
  foreach {group direction compared patterns} $::port_groups {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text [list report_checks $side $ports -path_delay $delay -group_path_count 1 -digits 2]
      set worst ""
      foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      puts $out [join [list $group $check $worst $compared] \t]
    }
  }
  close $out
}
