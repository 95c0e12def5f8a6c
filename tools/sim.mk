# SIMULATION

SIM_SEED ?= 1
RESET_BENCH_TOP ?= hacc_reset_tb
RESET_BENCH_FILE ?= tb/hacc_reset_tb.sv

.PHONY: sim-hacc sim-hacc_partition sim-netlist-hacc sim-netlist-hacc_partition sim-reset sim-reset-eco

sim-hacc sim-hacc_partition: sim-%:
	python3 tools/sim.py $* --seed $(SIM_SEED)

sim-netlist-hacc_partition: build/hacc_partition/synth.v
	python3 tools/sim.py hacc_partition --seed $(SIM_SEED) --log-dir build/hacc_partition/sim_netlist \
	  --netlist hacc_partition=build/hacc_partition/synth.v

sim-netlist-hacc: build/hacc/synth.v build/hacc_partition/synth.v
	python3 tools/sim.py hacc --seed $(SIM_SEED) --log-dir build/hacc/sim_netlist \
	  --netlist hacc=build/hacc/synth.v --netlist hacc_partition=build/hacc_partition/synth.v

# No control output may be unknown after reset
sim-reset:
	python3 tools/sim.py hacc --seed $(SIM_SEED) --log-dir build/hacc/sim_reset \
	  --bench $(RESET_BENCH_TOP) $(RESET_BENCH_FILE)

# The reset check on release 1.2's final netlists: the same bench inside one that also holds the change's
# two registers, which are spare flops, to 0 from the reset on
RESET_ECO_BENCH := hacc_reset_eco_tb tb/hacc_reset_tb.sv tests/cases/reset_eco/hacc_reset_eco_tb.sv
RESET_ECO_NETLIST ?= build/signoff/hacc_eco/layout/final.v
RESET_ECO_BLOCK_NETLIST ?= build/signoff/hacc_partition/layout/final.v
RESET_ECO_LOG_DIR ?= build/hacc_eco/sim_reset
sim-reset-eco:
	python3 tools/sim.py hacc_eco --seed $(SIM_SEED) --log-dir $(RESET_ECO_LOG_DIR) --bench $(RESET_ECO_BENCH) \
	  --netlist hacc=$(RESET_ECO_NETLIST) --netlist hacc_partition=$(RESET_ECO_BLOCK_NETLIST)
