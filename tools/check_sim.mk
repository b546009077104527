# SIMULATOR FOR THE PROJECT'S CHECKS
# The check scripts fill in the fields in braces. A run cut at -timeout ends with exit 1 and still
# writes its activity, so the scripts judge that run by its activity file.
CHECK_SIM = $(SIM_EXE) sim -f {files} --top {top} --threads $(THREADS) --cache $(abspath $(BUILD))/checks/sim_cache
CHECK_SIM_NETLIST = -nospecify
CHECK_SIM_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {from_ps} -timeout {to_ps}

# A random two-state start of every register of the named module, for the random-start check
CHECK_SIM_RANDOM = --two-state=random:{seed} --two-state-module {module}

# LAYOUT DELAYS
# The kit's cell models keep their specify blocks and take one corner's SDF on the chip. Negative limits act
# through the models' delayed nets, and every violation is written to a report without changing any value.
CHECK_SIM_SDF = -sdf {values}:{scope}={sdf} -neg_tchk -tchk_report {violations}
