# THE BENCH AT OTHER CLOCK PERIODS
# Sign-off runs the twelve runs at the specification's periods. Here they run again at the other
# ends of the ranges that the design serves: clk_core at 0.833 ns (the 1.2 GHz grade, judged with
# that grade's limits), and clk_adc at both ends of its steering range at each clk_core period.
# Each setting is a name, a clk_core period in ns and the plusargs of the other clocks.
ADC_FAST_NS ?= 4.1626
ADC_SLOW_NS ?= 4.1707
BENCH_PERIODS_DIR ?= build/periods
BENCH_PERIODS_DESIGN ?= design.json
BENCH_PERIODS_CORES ?= $(SIGNOFF_CORES)
BENCH_PERIOD_SETTINGS ?= \
  core_0833:0.833: \
  core_1000_adc_fast:1.0:+adc_period_ns=$(ADC_FAST_NS) \
  core_1000_adc_slow:1.0:+adc_period_ns=$(ADC_SLOW_NS) \
  core_0833_adc_fast:0.833:+adc_period_ns=$(ADC_FAST_NS) \
  core_0833_adc_slow:0.833:+adc_period_ns=$(ADC_SLOW_NS)
BENCH_PERIOD_LIMITS = $(if $(filter 0.833,$(1)),signoff/$(DESIGN)_1g2.limits.toml,signoff/$(DESIGN).limits.toml)

# setting
define bench_period
	@name=$(word 1,$(subst :, ,$(1))); core=$(word 2,$(subst :, ,$(1))); extra="$(subst +, +,$(word 3,$(subst :, ,$(1))))"; \
	dir=$(BENCH_PERIODS_DIR)/$$name; rm -rf $$dir; mkdir -p $$dir; \
	python3 tests/periods/design_json.py $(BENCH_PERIODS_DESIGN) $$core "$$extra" > $$dir/design.json || exit 1; \
	sed -e 's|^include = .*|include = "$(call BENCH_PERIOD_LIMITS,$(word 2,$(subst :, ,$(1))))"|' \
	  -e "s|^design = .*|design = \"$$dir/design.json\"|" -e "1i name = \"$(DESIGN)_$$name\"" \
	  $(SIGNOFF_CONFIG) > $$dir/$(DESIGN)_$$name.toml; \
	signoff run $$dir/$(DESIGN)_$$name.toml --only lock,design,bench -j $(BENCH_PERIODS_CORES) --out $$dir/signoff \
	  > $$dir/signoff.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) +(lock|design|bench)" $$dir/signoff.log | sed "s/^/$$name: /"; \
	if [ $$status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" $$dir/signoff.log && ! grep -qE "^FAIL " $$dir/signoff.log; then \
	  echo "PASS bench at $$name (clk_core $$core ns$${extra:+,$$extra})"; \
	else echo "FAIL bench at $$name (clk_core $$core ns$${extra:+,$$extra}): exit $$status, see $$dir/signoff.log"; exit 1; fi

endef

.PHONY: bench-periods bench-core-0833
bench-periods:
	@failed=0; for setting in $(BENCH_PERIOD_SETTINGS); do \
	  $(MAKE) --no-print-directory bench-period-one BENCH_PERIOD_SETTING=$$setting || failed=1; \
	done; test $$failed -eq 0

bench-core-0833:
	@$(MAKE) --no-print-directory bench-period-one BENCH_PERIOD_SETTING=$(word 1,$(BENCH_PERIOD_SETTINGS))

.PHONY: bench-period-one
bench-period-one:
	$(call bench_period,$(BENCH_PERIOD_SETTING))
