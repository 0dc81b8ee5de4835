# Idle standard-cell power against full load: make -f tests/power/power.mk idle-power
.PHONY: idle-power idle-power-bad

idle-power:
	tests/power/run.sh

# every clock gate held open in the idle window must fail the check
idle-power-bad:
	if RUN=gates_open PLUSARGS_FILE=tests/cases/power/gates_open.plusargs tests/power/run.sh; then \
	  echo "idle-power-bad: not detected"; exit 1; \
	else \
	  echo "idle-power-bad: detected"; \
	fi
