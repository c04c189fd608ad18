POPPY ?= poppy

# the project's own checks: the timer runs OpenROAD scripts, the simulator a
# generated bench from a file list
CHECK_TIMER ?= $(LAYPNR) -threads $(FLOW_CORES) -exit
CHECK_SIMULATE ?= $(POPPY) sim -nospecify --threads 1 --seed 1 -f {files} --top {top}
