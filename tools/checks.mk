POPPY ?= poppy

# the project's own checks: the timer runs OpenROAD scripts, the simulator a
# generated bench from a file list
CHECK_TIMER ?= $(LAYPNR) -threads $(FLOW_CORES) -exit
CHECK_SIMULATE ?= $(POPPY) sim -nospecify --threads 1 --build-threads $(FLOW_CORES) --seed 1 -f {files} --top {top}

# laypnr 0.25.0 still stops at read_spef -path on an instance whose name holds
# brackets ("[ERROR STA-0276] read_spef -path: no instance
# partition[0].u_module."), though it reads the same file for the instance
# renamed partition_0_u_module. Flat timing therefore stays in the stand-alone
# timer.
