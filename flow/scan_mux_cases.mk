# SPARE SCAN MUX
# Release 1.4 puts a spare flop into a chain at one hop through a spare AO22: one leg is
# the hop's scan enable with the scan data, the other an inverter of that scan enable with
# the functional term. The good case carries one such hop on chain 1 and must pass with the
# spare counted in the chain's length. The bad cases are the good one with one fault each:
# - swapped: the inverted scan enable gates the scan data
# - branch: the mux and its inverter take the other branch of the scan enable tree
# - inverter: the inverter takes scan_mode, not the scan enable
# - fanout: the mux output also drives functional logic
# - unchained: the second spare flop drives logic but is on no chain
SCAN_MUX_CASES := tests/cases/scan_shift_spare_mux
SCAN_MUX_CHECK = python3 scripts/scan_shift.py --top scan_mux --chains 2 --clock clk --clock pclk \
  --chain-clock 1=pclk --chain-list $(SCAN_MUX_CASES)_good/chains.txt $(CHECK_GATE_MODELS) \
  --simulator '$(CHECK_SIM_NETLIST)'

.PHONY: check-bad-inputs-scan-mux
check-bad-inputs-scan-mux:
	@mkdir -p $(CHECKS_BUILD)
	@$(SCAN_MUX_CHECK) --netlist $(SCAN_MUX_CASES)_good/scan_mux.v --out $(CHECKS_BUILD)/good_scan_mux \
	  > $(CHECKS_BUILD)/good_scan_mux.log 2>&1 || { cat $(CHECKS_BUILD)/good_scan_mux.log; exit 1; }
	@tail -1 $(CHECKS_BUILD)/good_scan_mux.log
	@grep -qx "chain 1 pclk 4 0" $(CHECKS_BUILD)/good_scan_mux/lengths.txt || \
	  { echo "good_scan_mux: the spare flop is missing from the length of chain 1"; exit 1; }
	@$(call must_fail,bad_scan_mux_swapped,$(SCAN_MUX_CHECK) --netlist $(SCAN_MUX_CASES)_bad_swapped/scan_mux.v \
	  --out $(CHECKS_BUILD)/bad_scan_mux_swapped,FAIL chain 1 hop .*: spare mux spare_p0_ao22_0 has its legs swapped)
	@$(call must_fail,bad_scan_mux_branch,$(SCAN_MUX_CHECK) --netlist $(SCAN_MUX_CASES)_bad_branch/scan_mux.v \
	  --out $(CHECKS_BUILD)/bad_scan_mux_branch,FAIL chain 1 hop .*: spare mux spare_p0_ao22_0 gates the scan data on B2 with se_1)
	@$(call must_fail,bad_scan_mux_inverter,$(SCAN_MUX_CHECK) --netlist $(SCAN_MUX_CASES)_bad_inverter/scan_mux.v \
	  --out $(CHECKS_BUILD)/bad_scan_mux_inverter,FAIL chain 1 hop .*: inverter spare_p0_inv_0 on spare_p0_ao22_0.A1 takes scan_mode)
	@$(call must_fail,bad_scan_mux_fanout,$(SCAN_MUX_CHECK) --netlist $(SCAN_MUX_CASES)_bad_fanout/scan_mux.v \
	  --out $(CHECKS_BUILD)/bad_scan_mux_fanout,FAIL chain 1 hop .*: spare mux spare_p0_ao22_0 drives _14_.A besides)
	@$(call must_fail,bad_scan_mux_unchained,$(SCAN_MUX_CHECK) --netlist $(SCAN_MUX_CASES)_bad_unchained/scan_mux.v \
	  --out $(CHECKS_BUILD)/bad_scan_mux_unchained,FAIL spare flop spare_p0_pclk_flop_1 is used but in no chain)
