{
  "top": "quesnel_afc",
  "files": [
    "rtl/afc_buffer.sv",
    "rtl/afc_buffer_banks.sv",
    "rtl/afc_buffer_carrier.sv",
    "rtl/afc_buffer_scheduler.sv",
    "rtl/afc_clock_gate.sv",
    "rtl/afc_clock_mux.sv",
    "rtl/afc_derotator.sv",
    "rtl/afc_estimator.sv",
    "rtl/afc_estimator_cordic.sv",
    "rtl/afc_fft_port.sv",
    "rtl/afc_input.sv",
    "rtl/afc_input_fifo.sv",
    "rtl/afc_pilot.sv",
    "rtl/afc_pilot_multiply.sv",
    "rtl/afc_pilot_queue.sv",
    "rtl/afc_prefix.sv",
    "rtl/afc_prefix_accumulator.sv",
    "rtl/afc_prefix_lane.sv",
    "rtl/afc_prefix_search.sv",
    "rtl/afc_regs.sv",
    "rtl/afc_regs_bridge.sv",
    "rtl/afc_regs_file.sv",
    "rtl/afc_reset_sync.sv",
    "rtl/afc_revision.sv",
    "rtl/afc_sine_table.sv",
    "rtl/afc_sram_128x64.sv",
    "rtl/afc_sram_256x64.sv",
    "rtl/afc_sync.sv",
    "rtl/quesnel_afc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_adc",
      "period_ns": 4.16,
      "target_ns": 4.16
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quesnel_afc_tb",
    "files": [
      "build/bench/quesnel_afc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=offset_pos +seed=1",
      "+test=offset_neg +seed=1",
      "+test=drift_pos +seed=1",
      "+test=drift_neg +seed=1",
      "+test=timing +seed=1",
      "+test=registers +seed=1",
      "+test=errors +seed=1",
      "+test=reset_traffic +seed=1",
      "+test=reset_phases +seed=1",
      "+test=reset_idle +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/afc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
