.PHONY: reset-sim

# four-state reset simulation of the top in Icarus, on the RTL and on its Yosys multiplexer form
reset-sim:
	$(PYTHON) scripts/reset_four_state.py --work build/reset_sim/design
