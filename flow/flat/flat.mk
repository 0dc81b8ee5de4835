# Flat timing of the routed top with the routed partition in every instance, in every mode
FLAT_TIMING_OUT ?= $(CURDIR)/build/flat_timing
FLAT_TIMING_SCRIPT := $(CURDIR)/scripts/flat_timing.sh
FLAT_TIMING_CASES := $(CURDIR)/tests/cases/flat_timing

# The routed top and the partition's hand-off views come from final-top and views-sector. They
# take hours and are not remade here, so a missing one fails the check.
.PHONY: flat-timing flat-timing-detects
flat-timing:
	FLAT_TIMING_OUT=$(FLAT_TIMING_OUT) $(FLAT_TIMING_SCRIPT)

# The check must reject a missing partition SPEF, one that annotates a single net, a clock that
# setup can't meet in func, scan links into the partitions that hold can't meet in shift, and a
# working register taken off the clock (only spare flops may be left unclocked).
# The last two run their own mode only, which fails the check on its own, so each looks for its
# slack line.
FLAT_DETECTS := $(FLAT_TIMING_OUT)/detects
flat-timing-detects:
	mkdir -p $(FLAT_DETECTS)
	! FLAT_SECTOR_SPEF=$(FLAT_DETECTS)/absent.spef FLAT_TIMING_OUT=$(FLAT_DETECTS)/missing_spef \
	  $(FLAT_TIMING_SCRIPT) > $(FLAT_DETECTS)/missing_spef.log
	grep '^FLAT TIMING FAIL: missing partition SPEF' $(FLAT_DETECTS)/missing_spef.log
	! FLAT_SECTOR_SPEF=$(FLAT_TIMING_CASES)/one_net.spef FLAT_TIMING_OUT=$(FLAT_DETECTS)/one_net_spef \
	  $(FLAT_TIMING_SCRIPT) > $(FLAT_DETECTS)/one_net_spef.log
	grep '^FLAT TIMING FAIL: more than .* unannotated' $(FLAT_DETECTS)/one_net_spef.log
	! FLAT_MODES=func FLAT_TIMING_SDC=$(FLAT_TIMING_CASES)/clock_400ps.sdc \
	  FLAT_TIMING_OUT=$(FLAT_DETECTS)/clock_400ps $(FLAT_TIMING_SCRIPT) > $(FLAT_DETECTS)/clock_400ps.log
	grep '^FLAT TIMING FAIL: setup slack .* on setup_slack_func_ss' $(FLAT_DETECTS)/clock_400ps.log
	! FLAT_MODES=shift FLAT_TIMING_SDC=$(FLAT_TIMING_CASES)/scan_links_2ns.sdc \
	  FLAT_TIMING_OUT=$(FLAT_DETECTS)/scan_links_2ns $(FLAT_TIMING_SCRIPT) > $(FLAT_DETECTS)/scan_links_2ns.log
	grep '^FLAT TIMING FAIL: hold slack .* on hold_slack_shift_ff_u_sector_[0-3]_to_partition$$' \
	  $(FLAT_DETECTS)/scan_links_2ns.log
	! FLAT_MODES=func FLAT_TIMING_SDC=$(FLAT_TIMING_CASES)/unclocked_register.sdc \
	  FLAT_TIMING_OUT=$(FLAT_DETECTS)/unclocked_register $(FLAT_TIMING_SCRIPT) > $(FLAT_DETECTS)/unclocked_register.log
	grep "^FLAT TIMING FAIL: constraints leave part of the design untimed in func at SS" \
	  $(FLAT_DETECTS)/unclocked_register.log
	grep '^Warning: There are [0-9]* unclocked register/latch pins' $(FLAT_DETECTS)/unclocked_register/check_setup_func_ss.rpt

# Census of the hold buffers in the routed top and, unless HOLD_SECTOR_DATABASE is empty, in the
# routed partition. The top reads the partition's fast timing view, so that its pins end and start
# paths.
HOLD_BUFFERS_OUT ?= $(CURDIR)/build/hold_buffers
HOLD_TOP_DATABASE ?= $(CURDIR)/build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/repair/6_final.odb
HOLD_SECTOR_DATABASE ?= $(CURDIR)/build/flow/sector_final_views/results/asap7/pfe_sector/base/6_final.odb
HOLD_SECTOR_LIB ?= $(CURDIR)/build/flow/sector_final_views/results/asap7/pfe_sector/base/pfe_sector_fast.lib
HOLD_BUFFERS := openroad -no_init -exit $(CURDIR)/scripts/hold_buffers.tcl
HOLD_BUFFERS_CASES := $(CURDIR)/tests/cases/hold_buffers

.PHONY: hold-buffers hold-buffers-detects
hold-buffers:
	mkdir -p $(HOLD_BUFFERS_OUT)
	HOLD_DATABASE=$(HOLD_TOP_DATABASE) HOLD_PARTITION_LIB=$(HOLD_SECTOR_LIB) HOLD_OUT=$(HOLD_BUFFERS_OUT) \
	  $(HOLD_BUFFERS) > $(HOLD_BUFFERS_OUT)/top.log 2>&1 || { grep -h '^HOLD BUFFERS\|^Error' $(HOLD_BUFFERS_OUT)/top.log; exit 1; }
	cat $(HOLD_BUFFERS_OUT)/hold_buffers_top.txt
	grep '^HOLD BUFFERS PASS' $(HOLD_BUFFERS_OUT)/top.log
	if [ -n "$(HOLD_SECTOR_DATABASE)" ]; then \
	  HOLD_DATABASE=$(HOLD_SECTOR_DATABASE) HOLD_OUT=$(HOLD_BUFFERS_OUT) $(HOLD_BUFFERS) \
	    > $(HOLD_BUFFERS_OUT)/partition.log 2>&1 || { grep -h '^HOLD BUFFERS\|^Error' $(HOLD_BUFFERS_OUT)/partition.log; exit 1; }; \
	  cat $(HOLD_BUFFERS_OUT)/hold_buffers_partition.txt; \
	  grep '^HOLD BUFFERS PASS' $(HOLD_BUFFERS_OUT)/partition.log; \
	fi

# The census must reject a missing database and a netlist with six unclassified buffers, one more
# than the five that HOLD_UNCLASSIFIED_LIMIT allows by default.
HOLD_DETECTS := $(HOLD_BUFFERS_OUT)/detects
hold-buffers-detects:
	mkdir -p $(HOLD_DETECTS)
	! HOLD_DATABASE=$(HOLD_DETECTS)/absent.odb HOLD_OUT=$(HOLD_DETECTS)/missing_database \
	  $(HOLD_BUFFERS) > $(HOLD_DETECTS)/missing_database.log 2>&1
	grep '^HOLD BUFFERS FAIL: missing input' $(HOLD_DETECTS)/missing_database.log
	! HOLD_NETLIST=$(HOLD_BUFFERS_CASES)/floating_chain.v HOLD_OUT=$(HOLD_DETECTS)/floating_chain \
	  $(HOLD_BUFFERS) > $(HOLD_DETECTS)/floating_chain.log 2>&1
	grep '^HOLD BUFFERS FAIL: 6 buffers unclassified' $(HOLD_DETECTS)/floating_chain.log
