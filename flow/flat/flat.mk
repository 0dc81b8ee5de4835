# Flat timing of the routed top with the routed partition in every instance
FLAT_TIMING_OUT ?= $(CURDIR)/build/flat_timing
FLAT_TIMING_SCRIPT := $(CURDIR)/scripts/flat_timing.sh
FLAT_TIMING_CASES := $(CURDIR)/tests/cases/flat_timing

# The routed top and the partition's hand-off views come from final-top and views-sector. They
# take hours and are not remade here, so a missing one fails the check.
.PHONY: flat-timing flat-timing-detects
flat-timing:
	FLAT_TIMING_OUT=$(FLAT_TIMING_OUT) $(FLAT_TIMING_SCRIPT)

# The check must reject a missing partition SPEF, one that annotates a single net, and a clock that
# setup can't meet.
FLAT_DETECTS := $(FLAT_TIMING_OUT)/detects
flat-timing-detects:
	mkdir -p $(FLAT_DETECTS)
	! FLAT_SECTOR_SPEF=$(FLAT_DETECTS)/absent.spef FLAT_TIMING_OUT=$(FLAT_DETECTS)/missing_spef \
	  $(FLAT_TIMING_SCRIPT) > $(FLAT_DETECTS)/missing_spef.log
	grep '^FLAT TIMING FAIL: missing partition SPEF' $(FLAT_DETECTS)/missing_spef.log
	! FLAT_SECTOR_SPEF=$(FLAT_TIMING_CASES)/one_net.spef FLAT_TIMING_OUT=$(FLAT_DETECTS)/one_net_spef \
	  $(FLAT_TIMING_SCRIPT) > $(FLAT_DETECTS)/one_net_spef.log
	grep '^FLAT TIMING FAIL: more than .* unannotated' $(FLAT_DETECTS)/one_net_spef.log
	! FLAT_TIMING_SDC=$(FLAT_TIMING_CASES)/clock_400ps.sdc FLAT_TIMING_OUT=$(FLAT_DETECTS)/clock_400ps \
	  $(FLAT_TIMING_SCRIPT) > $(FLAT_DETECTS)/clock_400ps.log
	grep '^FLAT TIMING FAIL: setup slack' $(FLAT_DETECTS)/clock_400ps.log
