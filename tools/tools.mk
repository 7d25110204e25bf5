# synthesis, place and route, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
LEC := eqcheck

SYNTH_THREADS := 8
PNR_THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FILES := $(SYNTH_SCRIPT)
LEC_FILES := tools/lec.sh tools/lec.yaml

# functional ECO on a routed database: defines eco_take_netlist for flow/eco_change.tcl
ECO_NETLIST_HOOK := tools/eco_netlist.tcl

# $(call synthesize,log)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# $(call pnr,script,log)
pnr = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null

# $(call lec,netlist,folder)
lec = tools/lec.sh $(1) $(2)

# $(call simulate,top,arguments,log): four-state run
simulate = $(SIM) sim --threads 1 --timescale 1ns/1ps --top $(1) $(2) > $(3) 2>&1

# $(call simulate_random_start,top,arguments,log,seed,module): the module starts from random two-state values
simulate_random_start = $(SIM) sim --threads 1 --timescale 1ns/1ps --top $(1) --two-state=random:$(4) --two-state-module $(5) $(2) > $(3) 2>&1

# $(call simulate_gates_random_start,top,arguments,log,seed,module): a netlist run without the cell models'
# specify blocks, from random two-state values of the module and of the state inside its cells
simulate_gates_random_start = $(call simulate_random_start,$(1),-nospecify $(2),$(3),$(4),$(5))

# every tool above must be on the path before a run starts
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(LEC); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# metal-only change of release 2.1: defines route_layers_of_nets for flow/rev3/edit.tcl
REV3_ROUTE_HOOK := tools/rev3_route.tcl

# release 2.2's layout: defines repair_hold_failing for flow/rev4/hook.tcl
export HOLD_REPAIR_HOOK := tools/hold_repair.tcl
