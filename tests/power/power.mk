# Idle standard-cell power against full load: make -f tests/power/power.mk idle-power
# SECTOR_ODB and TOP_ODB select the databases (the placed ones by default), SECTOR_SPEF and
# TOP_SPEF their extracted parasitics where routed.
IDLE_POWER_OUT ?= $(CURDIR)/build/idle_power
export IDLE_POWER_OUT

.PHONY: idle-power idle-power-bad

idle-power:
	tests/power/run.sh

# With every tap gate held open in the idle window the check must fail on the figure itself.
idle-power-bad:
	mkdir -p $(IDLE_POWER_OUT)
	RUN=gates_open PLUSARGS_FILE=tests/cases/power/gates_open.plusargs tests/power/run.sh \
	  > $(IDLE_POWER_OUT)/gates_open.log 2>&1 || true
	grep '^FIGURE idle_power_pct' $(IDLE_POWER_OUT)/gates_open.log
	grep '^IDLE POWER FAIL: idle is' $(IDLE_POWER_OUT)/gates_open.log
