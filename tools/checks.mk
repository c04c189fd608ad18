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

# Netlist against netlist: every register paired by name with its partner,
# macros and partitions compared at their pins, and the inputs of $(5)
# (NAME=VALUE) held. $(1) is the real folder, whose inputs/ holds golden.v and
# candidate.v, $(2) the top, $(3) the libraries and $(4) the clocks. Only exit
# status 0 passes: 2, no answer, also follows a register without a partner.
yaml_list = $$(printf "$(1)\n" $(2) | paste -sd, - | sed 's/,/, /g')
equivalence_netlists = libraries=$$(realpath -e $(3)) || { echo "error: a library of the equivalence check is missing"; exit 1; }; \
  cd $(1) && { \
  echo "input_paths: ['inputs/golden.v', 'inputs/candidate.v']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(call yaml_list,'%s',$$libraries)]"; \
  echo "registers: paired"; \
  echo "clock: [$(call yaml_list,'%s',$(4))]"; \
  echo "control_rule: off"; \
  echo "constants: {$(call yaml_list,%s,$(subst =,:@,$(5)))}" | tr @ ' '; \
  echo "budget_wall_s: $(EQCHECK_WALL)"; \
  echo "threads: $(FLOW_CORES)"; \
  echo "report_json: 'report.json'"; \
  } > job.yaml && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; }; \
  grep -E 'Verdict|diagnosis|Found difference' eqcheck.out; [ $$status = 0 ] && mv eqcheck.out eqcheck.log
