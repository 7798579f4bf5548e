# SPARE CELLS IN USE
# The spare cell check under a connection list. The good case uses three spares of
# group a1 and must pass, with them marked used in the spare list. The bad case also
# moves an input of an unlisted spare of group a0 onto a net of the function, and must
# fail for that alone. tests/cases/spare_check_used_good/generate_cases.py writes both.
SPARES_USED_CASES := tests/cases/spare_check_used_good
SPARES_USED_CHECK = python3 scripts/spare_check.py $(addprefix --lef ,$(CLUSTER_LEFS)) \
  --logic "INVx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R AO22x1_ASAP7_75t_R" --flop DFFHQNx1_ASAP7_75t_R --flops 1 \
  --tie TIELOx1_ASAP7_75t_R --clock clk --connections $(SPARES_USED_CASES)/connections.txt

.PHONY: check-bad-inputs-spares-used
check-bad-inputs-spares-used:
	@mkdir -p $(CHECKS_BUILD)
	@$(SPARES_USED_CHECK) --def $(SPARES_USED_CASES)/small.def --csv $(CHECKS_BUILD)/good_spare_check_used.csv \
	  > $(CHECKS_BUILD)/good_spare_check_used.log 2>&1 || { cat $(CHECKS_BUILD)/good_spare_check_used.log; exit 1; }
	@tail -1 $(CHECKS_BUILD)/good_spare_check_used.log
	@grep -q '^spare_a1_nand2_0,.*,yes[[:space:]]*$$' $(CHECKS_BUILD)/good_spare_check_used.csv || \
	  { echo "good_spare_check_used: spare_a1_nand2_0 is not marked used"; exit 1; }
	@$(call must_fail,bad_spare_check_used,$(SPARES_USED_CHECK) --def tests/cases/spare_check_used_bad/small.def \
	  --csv $(CHECKS_BUILD)/bad_spare_check_used.csv,FAIL (unlisted spare rewired: spare_a0_nand2_0))
