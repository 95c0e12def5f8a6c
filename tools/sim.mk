# SIMULATION

SIM_SEED ?= 1
RESET_BENCH_TOP ?= hacc_reset_tb
RESET_BENCH_FILE ?= tb/hacc_reset_tb.sv

.PHONY: sim-hacc sim-hacc_partition sim-netlist-hacc sim-netlist-hacc_partition sim-reset sim-request-reset \
	sim-request-reset-netlist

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

# The slave's request held for one hclk edge at a core reset. It forces a register inside the design, so
# it is a bench of its own and not a run of the sign-off bench.
REQUEST_RESET_BENCH_FILE ?= tb/hacc_request_reset_tb.sv

sim-request-reset:
	python3 tools/sim.py hacc --seed $(SIM_SEED) --log-dir build/hacc/sim_request_reset \
	  --bench hacc_request_reset_tb $(REQUEST_RESET_BENCH_FILE)

# The same on the final netlists that sign-off read, where the request flop's output is a net of the top
sim-request-reset-netlist:
	python3 tools/sim.py hacc --seed $(SIM_SEED) --log-dir build/hacc/sim_request_reset_netlist \
	  --bench hacc_request_reset_tb $(REQUEST_RESET_BENCH_FILE) --netlist hacc=$(SCAN_NETLIST_hacc) \
	  --netlist hacc_partition=$(SCAN_NETLIST_hacc_partition) --run +define+NETLIST

