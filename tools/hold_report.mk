# Hold buffers of a release's final layouts: by cause from each netlist, and
# the flat clock arrivals behind them on laypnr, one session a corner

OWN_HOLD_DIR := $(OWN_BUILD)/hold
OWN_HOLD_SCRIPTS := $(OWN_ROOT)/flow/scripts

.PHONY: hold-report
hold-report:
	@mkdir -p $(OWN_HOLD_DIR)
	@status=0; \
	for level in bank frontend top; do \
	  case $$level in \
	    bank) netlist=$(call own_netlist,rfu_bank);; \
	    frontend) netlist=$(call own_netlist,rfu_frontend);; \
	    top) netlist=$(call own_netlist,rfu_top);; \
	  esac; \
	  python3 $(OWN_HOLD_SCRIPTS)/hold_buffers.py --level $$level --netlist $$netlist \
	    --csv $(OWN_HOLD_DIR)/buffers_$$level.csv --pairs $(OWN_HOLD_DIR)/pairs_$$level.txt \
	    > $(OWN_HOLD_DIR)/buffers_$$level.log 2>&1 || status=1; \
	  cat $(OWN_HOLD_DIR)/buffers_$$level.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "hold-report: FAIL (hold buffers)"; exit 1; fi; \
	for corner in slow fast; do \
	  case $$corner in \
	    slow) top_spef=$(call own_spef,rfu_top,slow); frontend_spef=$(call own_spef,rfu_frontend,slow); \
	          bank_spef=$(call own_spef,rfu_bank,slow);; \
	    fast) top_spef=$(call own_spef,rfu_top,fast); frontend_spef=$(call own_spef,rfu_frontend,fast); \
	          bank_spef=$(call own_spef,rfu_bank,fast);; \
	  esac; \
	  (cd $(OWN_ROOT) && HOLD_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) HOLD_SDC=$(call own_sdc,func) \
	    HOLD_PAIRS_DIR=$(OWN_HOLD_DIR) \
	    HOLD_TOP_NETLIST=$(call own_netlist,rfu_top) HOLD_TOP_SPEF=$$top_spef \
	    HOLD_FRONTEND_NETLIST=$(call own_netlist,rfu_frontend) HOLD_FRONTEND_SPEF=$$frontend_spef \
	    HOLD_BANK_NETLIST=$(call own_netlist,rfu_bank) HOLD_BANK_SPEF=$$bank_spef \
	    timeout $(OWN_TIMEOUT) $(OWN_STA) $(OWN_HOLD_SCRIPTS)/hold_arrivals.tcl) \
	    > $(OWN_HOLD_DIR)/arrivals_$$corner.log 2>&1 || status=1; \
	  grep "^hold-arrivals" $(OWN_HOLD_DIR)/arrivals_$$corner.log; \
	  grep -q "^hold-arrivals $$corner: done" $(OWN_HOLD_DIR)/arrivals_$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "hold-report: FAIL (clock arrivals, see $(OWN_HOLD_DIR))"; exit 1; fi; \
	echo "hold-report: done ($(OWN_HOLD_DIR))"
