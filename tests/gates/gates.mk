# Four-state run and ingress probe on the routed netlists, simulated flat in Icarus
SECTOR_NETLIST ?= build/flow/sector_final_views/results/asap7/pfe_sector/base/6_final.v
TOP_NETLIST ?= build/flow/kilifi_pfe_final/results/asap7/kilifi_pfe/repair/6_final.v
GATE_CPUS ?= 13
GATES_OUT ?= build/tests
GATE_RUN = NETLIST=1 SECTOR_NETLIST=$(SECTOR_NETLIST) TOP_NETLIST=$(TOP_NETLIST) GATE_CPUS=$(GATE_CPUS)

.PHONY: fourstate-gates fourstate-gates-reject ingress-gates ingress-gates-reject
fourstate-gates:
	$(GATE_RUN) OUT=$(GATES_OUT)/fourstate_gates tests/fourstate/run.sh

ingress-gates:
	$(GATE_RUN) OUT=$(GATES_OUT)/ingress_gates tests/ingress/run.sh

# Without a reset the netlists must show unknown control outputs, and with a queue of words ahead
# of each probed one the ingress must miss its limit.
fourstate-gates-reject:
	mkdir -p $(GATES_OUT)
	! $(GATE_RUN) OUT=$(GATES_OUT)/fourstate_gates_no_reset CASE=tests/cases/fourstate/no_reset.hex \
	  tests/fourstate/run.sh > $(GATES_OUT)/fourstate_gates_no_reset.log 2>&1
	grep 'cycles with an unknown control output' $(GATES_OUT)/fourstate_gates_no_reset.log

ingress-gates-reject:
	mkdir -p $(GATES_OUT)
	! $(GATE_RUN) OUT=$(GATES_OUT)/ingress_gates_queued CASE=tests/cases/ingress/queued.hex \
	  tests/ingress/run.sh > $(GATES_OUT)/ingress_gates_queued.log 2>&1
	grep 'FAIL: 4 sectors over 10 cycles' $(GATES_OUT)/ingress_gates_queued.log
