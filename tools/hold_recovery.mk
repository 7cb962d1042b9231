# Release 1.6 on gatesyn and laypnr: both parts laid out again from the SRAM
# gating copy with the settings of 1.6, by the same rules as the parts of
# release 1.5 (tools/sram_gating.mk), into build/part_hold_recovery and
# build/part_1100mhz_hold_recovery.

RECOVERY_PARTS := hold_recovery 1100mhz_hold_recovery

$(foreach part,$(RECOVERY_PARTS),$(eval $(call gating_part_rules,$(part))))

.PHONY: hold-recovery-layouts
hold-recovery-layouts: $(addprefix part-,$(addsuffix -layouts,$(RECOVERY_PARTS)))

# Each part's top LEF for the chip, as the hand-off writes it, against
# release 1.3's: outline and pins must be equal
.PHONY: hold-recovery-top-lef
hold-recovery-top-lef:
	$(MAKE) --no-print-directory pnr-rfu_top-views-error_source
	@failed=""; \
	for part in $(RECOVERY_PARTS); do \
	  $(MAKE) --no-print-directory GRADE=$$part pnr-rfu_top-views-spare_cells > build/top_lef_$$part.log 2>&1 || exit 1; \
	  lef=build/part_$$part/eco/spare_cells/rfu_top/views/rfu_top.lef; \
	  python3 eco/error_index/compare_lef.py $(GATING_TOP_LEF_13) $$lef > build/top_lef_$$part.compare 2>&1 || failed="$$failed $$part"; \
	  echo "$$part: $$(tail -n 1 build/top_lef_$$part.compare)"; \
	done; \
	if [ -n "$$failed" ]; then echo "hold-recovery-top-lef: FAIL ($${failed# })"; exit 1; fi; \
	echo "hold-recovery-top-lef: PASS"

# Checks of release 1.6 for make signoff: the top LEFs, the clock-transition
# check seen failing on a bad copy of each part's bank, the synthesized
# netlists proved equal to the copy, and the hold buffers by cause
.PHONY: hold-recovery-release-checks
hold-recovery-release-checks:
	@failed=""; \
	$(MAKE) --no-print-directory hold-recovery-top-lef || failed="$$failed hold-recovery-top-lef"; \
	for part in $(RECOVERY_PARTS); do \
	  $(MAKE) --no-print-directory part-$$part-equiv || failed="$$failed part-$$part-equiv"; \
	done; \
	for release in 1.6 1.6-1100mhz; do \
	  $(MAKE) --no-print-directory -f tools/checks.mk OWN_RELEASE=$$release clock-transition-bad || failed="$$failed clock-transition-bad-$$release"; \
	  $(MAKE) --no-print-directory -f tools/checks.mk OWN_RELEASE=$$release hold-report > build/hold_report_$$release.log 2>&1 \
	    || failed="$$failed hold-report-$$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "hold-recovery-release-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "hold-recovery-release-checks: PASS"
