# tool command lines
SYNTH = gatesyn
PNR = laypnr
SIM = poppy sim
EQ = eqcheck
TCLSH = tclsh

# Every stage runs at one thread count, so that a rebuild repeats exactly:
# the router's and the placer's results move with the count.
THREADS = 6

# the layout tool's own commands, which the flow calls through procedures
export LAYOUT_HOOKS = tools/layout_hooks.tcl
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# sources
PKG ?= rtl/osf_pkg.sv
RTL = $(PKG) $(filter-out rtl/osf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# libraries at the slow corner
# lvt is the base flavor; rvt only serves the kit cells that the wrappers
# instantiate and the port driver of the constraints, and the macros come last
SYNTH_CORNER = SS
kit_libs = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(SYNTH_CORNER)_nldm_2*.lib*))))
SYNTH_LIBS = $(call kit_libs,LVT) $(call kit_libs,RVT)
SYNTH_DONT_USE = *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
QUAD_MACRO_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib
TOP_MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib

# synthesis
QUAD_SYNTH = $(BUILD_DIR)/osf_quad/synth
TOP_SYNTH = $(BUILD_DIR)/osf_top/synth

synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(RTL)" SYNTH_SDC=sdc/$(1).sdc \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(3)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(4)" SYNTH_THREADS=$(THREADS) SIGNOFF_MODE=func SDC_USE=flow

.PHONY: synth synth-quad synth-top counts equivalence-quad equivalence-top equivalence-placed sim

synth: synth-quad synth-top
synth-quad: $(QUAD_SYNTH)/osf_quad.v
synth-top: $(TOP_SYNTH)/osf_top.v

$(QUAD_SYNTH)/osf_quad.v: $(RTL) sdc/osf_quad.sdc tools/synth.tcl
	mkdir -p $(QUAD_SYNTH)
	$(call synth_env,osf_quad,$(QUAD_SYNTH),$(QUAD_MACRO_LIBS),) \
		$(SYNTH) tools/synth.tcl > $(QUAD_SYNTH)/synth.log 2>&1

$(TOP_SYNTH)/osf_top.v: $(RTL) sdc/osf_top.sdc tools/synth.tcl
	mkdir -p $(TOP_SYNTH)
	$(call synth_env,osf_top,$(TOP_SYNTH),$(TOP_MACRO_LIBS),osf_quad) \
		$(SYNTH) tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1

# cell counts, all and without buffers, with the worst slack of synthesis
# the top's count leaves out its quads; the first slack times ideal clocks,
# the second is the layout estimate that synthesis built against
counts: $(QUAD_SYNTH)/osf_quad.v $(TOP_SYNTH)/osf_top.v
	for dir in $(QUAD_SYNTH) $(TOP_SYNTH); do \
		awk -v design=$$(basename $$(dirname $$dir)) \
			'FILENAME ~ /cells/ && $$3 == "cells" && !total { total = $$1 } \
			 FILENAME ~ /cells/ && $$3 == "osf_quad" { total -= $$1 } \
			 FILENAME ~ /cells/ && $$3 ~ /^BUF/ { buffers += $$1 } \
			 FILENAME ~ /results/ && $$1 == "worst" { slack = $$3 } \
			 /FLOW-040/ && match($$0, /(missed by|met with) [0-9.]+ ps/) { \
				split(substr($$0, RSTART, RLENGTH), words, " "); \
				estimate = (words[1] == "missed" ? "-" : "") words[3] } \
			 END { printf "%-10s %8d %12d %10.1f %10s\n", design, total, total - buffers, slack, estimate }' \
			$$dir/cells.txt $$dir/results.txt $$dir/synth.log; \
	done | (printf "%-10s %8s %12s %10s %10s\n" design cells no_buffers slack_ps estimate_ps; cat) \
		> $(BUILD_DIR)/counts.txt

# equivalence of each netlist with its RTL, the top with its quads as boxes
equivalence-quad: $(QUAD_SYNTH)/osf_quad.v
	EQ="$(EQ)" $(TCLSH) tools/eqcheck.tcl $(QUAD_SYNTH) osf_quad "rxq_clk core_clk scan_clk" \
		"$(SYNTH_LIBS) $(QUAD_MACRO_LIBS)" $(THREADS)

equivalence-top: $(TOP_SYNTH)/osf_top.v
	EQ="$(EQ)" $(TCLSH) tools/eqcheck.tcl $(TOP_SYNTH) osf_top "core_clk rxq_clk_0 rxq_clk_1 rxq_clk_2 rxq_clk_3 scan_clk" \
		"$(SYNTH_LIBS) $(TOP_MACRO_LIBS)" $(THREADS)

# equivalence of the placed partition with its RTL
# the layout resizes into every flavor; scan_out carries the stitched chains,
# which the RTL ties low, so it leaves both sides and scan_en is held at 0
PLACED_NETLIST = $(BUILD_DIR)/osf_quad/place/8_detail_place.v
PLACED_CHECK = $(BUILD_DIR)/osf_quad/placed
PLACED_LIBS = $(SYNTH_LIBS) $(call kit_libs,SLVT) $(QUAD_MACRO_LIBS)

equivalence-placed: $(PLACED_NETLIST) $(QUAD_SYNTH)/osf_quad.v
	mkdir -p $(PLACED_CHECK)
	$(SYNTH) ref --top osf_quad $(foreach lib,$(SYNTH_LIBS) $(QUAD_MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) --findings $(PLACED_CHECK)/reference.findings -o $(PLACED_CHECK)/reference.v $(RTL) \
		> $(PLACED_CHECK)/reference.log 2>&1
	$(TCLSH) tools/remove_ports.tcl $(PLACED_NETLIST) $(PLACED_CHECK)/osf_quad.v osf_quad scan_out
	EQ="taskset -c $(CPUS) $(EQ)" $(TCLSH) tools/eqcheck.tcl $(PLACED_CHECK) osf_quad "rxq_clk core_clk scan_clk" \
		"$(PLACED_LIBS)" $(THREADS) $(QUAD_SYNTH)/stages eqcheck_placed

# a routed partition against its RTL, as above:
# $(call equivalence_routed,CHECK_FOLDER,NETLIST,RTL,SYNTHESIS_STAGES,JOB_FOLDER)
define equivalence_routed
	mkdir -p $(1)
	$(SYNTH) ref --top osf_quad $(foreach lib,$(SYNTH_LIBS) $(QUAD_MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
		--threads $(THREADS) --findings $(1)/reference.findings -o $(1)/reference.v $(3) > $(1)/reference.log 2>&1
	$(TCLSH) tools/remove_ports.tcl $(2) $(1)/osf_quad.v osf_quad scan_out
	EQ="taskset -c $(CPUS) $(EQ)" $(TCLSH) tools/eqcheck.tcl $(1) osf_quad "rxq_clk core_clk scan_clk" \
		"$(PLACED_LIBS)" $(THREADS) $(4) $(5)
endef

# simulation of the bench
SIM_FILES = $(RTL) $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.sv) model/osf_model_pkg.sv tb/osf_tb.sv
SEED ?= 1
TEST ?= workload

sim:
	$(SIM) $(SIM_FILES) --top osf_tb --seed $(SEED) +test=$(TEST)

# bench runs over several stimulus seeds, a line for each run, SEED_JOBS at a
# time; the release prefixes (eco-, eco2-, eco3-) and make regression run them
# on a release's patched sources
SEEDS ?= 1 2 3 4 5
SEED_TESTS ?= eidle deskew
SEEDS_DIR ?= $(BUILD_DIR)/seeds
SEED_JOBS ?= 4

.PHONY: seeds
seeds:
	@rm -rf $(SEEDS_DIR)
	@mkdir -p $(SEEDS_DIR)
	@for test in $(SEED_TESTS); do for seed in $(SEEDS); do echo $$test $$seed; done; done | \
	  taskset -c $(CPUS) xargs -P $(SEED_JOBS) -n 2 sh -c \
	    '$(SIM) $(SIM_FILES) --top osf_tb --threads 1 +test=$$0 +seed=$$1 > $(SEEDS_DIR)/$$0.$$1.log \
	       2> $(SEEDS_DIR)/$$0.$$1.err; \
	     echo $$? > $(SEEDS_DIR)/$$0.$$1.status'
	@status=0; \
	for test in $(SEED_TESTS); do \
	  for seed in $(SEEDS); do \
	    log=$(SEEDS_DIR)/$$test.$$seed.log; \
	    if [ "$$(cat $(SEEDS_DIR)/$$test.$$seed.status)" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && \
	       ! grep -q '^BENCH FAIL' $$log; then \
	      echo "PASS $$test seed $$seed"; \
	    else \
	      echo "FAIL $$test seed $$seed: $$(grep -c '^BENCH FAIL' $$log) failing lines, first: $$(grep -m 1 -h '^BENCH FAIL\|ERROR\|rror' $$log $(SEEDS_DIR)/$$test.$$seed.err)"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	echo "$$(ls $(SEEDS_DIR)/*.status | wc -l) runs of $(words $(SEED_TESTS)) tests over $(words $(SEEDS)) seeds"; \
	exit $$status

# activity of a bench run for power: every signal of the design, arrays
# included, since the lane record FIFOs are arrays of flip-flops
ACTIVITY_DIR ?= $(BUILD_DIR)/activity

$(ACTIVITY_DIR)/%.vcd: $(SIM_FILES)
	mkdir -p $(ACTIVITY_DIR)
	taskset -c $(CPUS) $(SIM) $(SIM_FILES) --top osf_tb --seed $(SEED) --threads 1 +test=$* \
		-vcd $(ACTIVITY_DIR)/$*.part.vcd +vcd_arrays > $(ACTIVITY_DIR)/$*.log 2>&1
	grep -q "^BENCH PASS" $(ACTIVITY_DIR)/$*.log
	mv $(ACTIVITY_DIR)/$*.part.vcd $@

# the simulator on a testbench top followed by its sources; netlists run
# without specify blocks
SIM_NETLIST = $(SIM) -nospecify --threads $(THREADS) --top
SIM_RTL = $(SIM) --threads $(THREADS) --top

# a netlist with the minimum delays of an SDF file on one instance, and its
# timing-check violations listed: $(call sim_netlist_sdf,INSTANCE,FILE,LIST);
# the hook passes a log only if every cell was annotated and no check fired
sim_netlist_sdf = $(SIM) --threads $(THREADS) -sdf min:$(1)=$(2) -tchk_report $(3) --top
SIM_SDF_CHECK = bash tools/sdf_annotated.sh

# the including makefile keeps its own default goal
.DEFAULT_GOAL :=

# the logic of a functional ECO, a module of its own beside the release's
# patches, mapped to LVT cells under the synthesis's own cell restrictions;
# the ECO stage stitches it in
ECO_LOGIC_DIR = $(BUILD_DIR)/eco_logic

$(ECO_LOGIC_DIR)/%.v: eco/release_1.3/%.v
	mkdir -p $(@D)
	$(SYNTH) --top $* $(foreach lib,$(call kit_libs,LVT),--lib $(lib)) --same-polarity \
		$(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --threads 1 -o $@ $< > $(@D)/$*.log 2>&1

# a routed top against its RTL, the partitions as boxes:
# $(call equivalence_routed_top,CHECK_FOLDER,NETLIST,RTL,SYNTHESIS_STAGES,JOB_FOLDER)
TOP_ROUTED_LIBS = $(SYNTH_LIBS) $(call kit_libs,SLVT) $(TOP_MACRO_LIBS)

define equivalence_routed_top
	mkdir -p $(1)
	$(SYNTH) ref --top osf_top $(foreach lib,$(SYNTH_LIBS) $(TOP_MACRO_LIBS),--lib $(lib)) --blackbox osf_quad \
		--remove-port scan_out --threads $(THREADS) --findings $(1)/reference.findings -o $(1)/reference.v $(3) \
		> $(1)/reference.log 2>&1
	$(TCLSH) tools/remove_ports.tcl $(2) $(1)/osf_top.v osf_top scan_out
	EQ="taskset -c $(CPUS) $(EQ)" $(TCLSH) tools/eqcheck.tcl $(1) osf_top \
		"core_clk rxq_clk_0 rxq_clk_1 rxq_clk_2 rxq_clk_3 scan_clk" "$(TOP_ROUTED_LIBS)" $(THREADS) $(4) $(5)
endef

# The top's RTL from a random register state at power-up, a seed a run: the core reset must
# clear rec_valid and cfg_ready from its first edge. A run in which no seed starts with
# rec_valid 1 behind a closed gated branch has not reached the case and fails.
POWERUP_SEEDS ?= $(shell seq 1 16)
POWERUP_DIR ?= $(BUILD_DIR)/powerup

.PHONY: powerup_sim powerup_cases
powerup_sim:
	@rm -rf $(POWERUP_DIR)
	@mkdir -p $(POWERUP_DIR)
	@status=0; reached=0; \
	for seed in $(POWERUP_SEEDS); do \
	  log=$(POWERUP_DIR)/seed_$$seed.log; \
	  taskset -c $(CPUS) $(SIM) --two-state=random:$$seed --two-state-module osf_top $(RTL) $(wildcard rtl/models/*.v) \
	    $(wildcard tb/cells/*.sv) tests/gate/powerup_top_tb.sv --top powerup_top_tb > $$log 2>&1; \
	  if grep -q '^PASS powerup' $$log && ! grep -q '^FAIL' $$log; then \
	    echo "PASS powerup seed $$seed"; \
	  else \
	    echo "FAIL powerup seed $$seed: $$(grep -m 1 '^FAIL\|rror' $$log)"; status=1; \
	  fi; \
	  if grep -q 'start rec_valid 1 gate_enable 0' $$log; then reached=$$((reached + 1)); fi; \
	done; \
	if [ $$reached -eq 0 ]; then \
	  echo "FAIL powerup: no seed started with rec_valid 1 behind a closed gated branch"; status=1; \
	else \
	  echo "powerup: $$reached of $(words $(POWERUP_SEEDS)) seeds started with rec_valid 1 behind a closed gated branch"; \
	fi; \
	exit $$status

# release 1.3's RTL, whose output gate takes the reset only through the gated branch's
# enable, must be refused
powerup_cases:
	@if $(MAKE) --no-print-directory eco3-powerup_sim > $(BUILD_DIR)/powerup_cases.log 2>&1; then \
	  echo "release 1.3 at power-up: not refused, see $(BUILD_DIR)/powerup_cases.log"; exit 1; \
	elif grep -q "after reset edge 1" $(BUILD_DIR)/powerup_cases.log; then \
	  grep -m 1 "^FAIL powerup seed" $(BUILD_DIR)/powerup_cases.log; echo "release 1.3 at power-up: refused as expected"; \
	else \
	  echo "release 1.3 at power-up: failed without the first-edge reason, see $(BUILD_DIR)/powerup_cases.log"; exit 1; \
	fi
