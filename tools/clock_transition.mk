# Clock transition of each level on laypnr, with the level's own constraints;
# included after checks.mk, whose release settings it uses

# The constraints of releases up to 1.5 state no clock-path limit, so those
# releases fail here unless one is given (CLOCK_TRANSITION_PS=60).
CLOCK_TRANSITION_PS ?=
own_transition_sdc = $(OWN_ROOT)/constraints/$(1)$(OWN_SDC_SUFFIX).$(2).sdc
own_transition_log = $(OWN_BUILD)/clock_transition/$(1).$(2).$(3).log

# The top sees its partitions as hard macros, through their timing views of the corner
own_transition_views_rfu_top = $(dir $(OWN_BANK_LEF))rfu_bank_$(1).lib $(dir $(OWN_FRONTEND_LEF))rfu_frontend_$(1).lib

# One session for each level, mode and corner
define own_transition_session
log=$(call own_transition_log,$(1),$(2),$(3)); \
echo "inputs: $(call own_netlist,$(1)) $(call own_spef,$(1),$(3)) $(call own_transition_sdc,$(1),$(2)) $(call own_transition_views_$(1),$(3))" > $$log; \
start=$$(date +%s%N); \
(cd $(OWN_ROOT) && CLOCK_TRANSITION_LEVEL=$(1) CLOCK_TRANSITION_MODE=$(2) CLOCK_TRANSITION_CORNER=$(3) \
  FLOW_HOME=$(FLOW_HOME) CLOCK_TRANSITION_PS=$(CLOCK_TRANSITION_PS) \
  CLOCK_TRANSITION_NETLIST=$(call own_netlist,$(1)) CLOCK_TRANSITION_SPEF=$(call own_spef,$(1),$(3)) \
  CLOCK_TRANSITION_SDC=$(call own_transition_sdc,$(1),$(2)) \
  CLOCK_TRANSITION_MACRO_LIBS="$(call own_transition_views_$(1),$(3))" \
  timeout $(OWN_TIMEOUT) $(OWN_STA) $(OWN_SCRIPTS)/clock_transition.tcl) >> $$log 2>&1; \
rc=$$?; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
seconds=$$(printf "%d.%d" $$((ms / 1000)) $$((ms % 1000 / 100))); \
echo "session took $$seconds s" >> $$log; \
verdict='^clock-transition $(1) $(2) $(3): \(worst .*: \(PASS\|FAIL\)\|FAIL (.*)\)$$'; \
if grep -q "$$verdict" $$log; then \
  grep "$$verdict" $$log; \
  grep "^clock-transition $(1) $(2) $(3): over: " $$log | sed "s/^clock-transition $(1) $(2) $(3): /  /"; \
else \
  echo "clock-transition $(1) $(2) $(3): FAIL (exit $$rc with no verdict, see $$log)"; \
fi; \
echo "  $$seconds s, log $$log"; \
if [ $$rc -ne 0 ] || ! grep -q '^clock-transition $(1) $(2) $(3): worst .*: PASS$$' $$log; then status=1; fi;
endef

.PHONY: clock-transition
clock-transition:
	@mkdir -p $(OWN_BUILD)/clock_transition
	@status=0; \
	$(foreach level,$(OWN_LEVELS),$(foreach mode,func shift,$(foreach corner,slow typical fast,$(call own_transition_session,$(level),$(mode),$(corner))))) \
	if [ $$status -ne 0 ]; then echo "clock-transition: FAIL"; exit 1; fi; echo "clock-transition: PASS"

# The check seen failing on a bad copy of the bank: its clock leaf buffer with
# the most loads becomes a BUFx2 (signoff/own/clock_transition_bad.py), with
# the bank's own parasitics, at SS in func. The copy must fail, and name a pin
# over the limit.
.PHONY: clock-transition-bad
clock-transition-bad:
	@mkdir -p $(OWN_BUILD)/clock_transition_bad
	@python3 $(OWN_SCRIPTS)/clock_transition_bad.py $(call own_netlist,rfu_bank) $(OWN_BUILD)/clock_transition_bad/rfu_bank.v \
	  > $(OWN_BUILD)/clock_transition_bad/copy.log 2>&1 || { cat $(OWN_BUILD)/clock_transition_bad/copy.log; exit 1; }
	@cat $(OWN_BUILD)/clock_transition_bad/copy.log
	@(cd $(OWN_ROOT) && CLOCK_TRANSITION_LEVEL=rfu_bank CLOCK_TRANSITION_MODE=func CLOCK_TRANSITION_CORNER=slow \
	  FLOW_HOME=$(FLOW_HOME) CLOCK_TRANSITION_PS=$(CLOCK_TRANSITION_PS) \
	  CLOCK_TRANSITION_NETLIST=$(OWN_BUILD)/clock_transition_bad/rfu_bank.v CLOCK_TRANSITION_SPEF=$(call own_spef,rfu_bank,slow) \
	  CLOCK_TRANSITION_SDC=$(call own_transition_sdc,rfu_bank,func) CLOCK_TRANSITION_MACRO_LIBS= \
	  timeout $(OWN_TIMEOUT) $(OWN_STA) $(OWN_SCRIPTS)/clock_transition.tcl) > $(OWN_BUILD)/clock_transition_bad/session.log 2>&1; \
	grep "^clock-transition rfu_bank func slow: worst" $(OWN_BUILD)/clock_transition_bad/session.log; \
	if grep -q "^clock-transition rfu_bank func slow: worst .*: FAIL$$" $(OWN_BUILD)/clock_transition_bad/session.log && \
	   grep -q "^clock-transition rfu_bank func slow: over: " $(OWN_BUILD)/clock_transition_bad/session.log; then \
	  echo "clock-transition-bad: PASS (the bad copy fails)"; \
	else \
	  echo "clock-transition-bad: FAIL (the bad copy was not refused)"; exit 1; \
	fi
