LEVEL ?= osf_quad
BUILD_DIR ?= build
CPUS ?= 0-5

include tools/tools.mk

SYNTH_NETLIST = $(BUILD_DIR)/$(LEVEL)/synth/$(LEVEL).v
SDC_FILE = sdc/$(LEVEL).sdc
PLACE_DIR = $(BUILD_DIR)/$(LEVEL)/place
VIEWS_DIR ?= $(BUILD_DIR)/osf_quad/views
FINAL_DIR = $(BUILD_DIR)/$(LEVEL)/final
PICTURE = $(PLACE_DIR)/$(LEVEL).png
ROUTED_PICTURE = $(FINAL_DIR)/$(LEVEL)_routed.png
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)

export DESIGN_NAME = $(LEVEL)
export FLOW_CONFIG = flow/config/$(LEVEL).tcl
export PLACE_DIR FINAL_DIR PLATFORM_DIR SYNTH_NETLIST SDC_FILE VIEWS_DIR PYTHON_EXE
export CORNER ?= SS
export SDC_USE ?= flow
export SIGNOFF_MODE ?= func

COMMON = flow/common.tcl $(FLOW_CONFIG)

# the top reads the placed partition's views
ifeq ($(LEVEL),osf_top)
PARTITION_VIEWS = $(VIEWS_DIR)/osf_quad.lef $(VIEWS_DIR)/osf_quad_slow.lib
endif

define run_stage
	@mkdir -p $(PLACE_DIR)
	/usr/bin/time -f "$(1): %e s, %M kB" -o $(PLACE_DIR)/$(1).time \
	  taskset -c $(CPUS) $(PNR) -exit -no_splash -threads $(THREADS) -log $(PLACE_DIR)/$(1).log flow/$(2).tcl \
	  > /dev/null
	@cat $(PLACE_DIR)/$(1).time
endef

.PHONY: floorplan pins macros pdn scan_swap global_place scan_stitch detail_place netlist place cts route eco final views view \
	handoff handoff_1.0 handoff_1.1 handoff_1.2 handoff_1.3 handoff_level handoff_sdc picture routed_picture check \
	flow_check flow_check_cases \
	clock_report hold_report vt_report flat_timing report_cases liberty_readback readback_cases \
	check_cases osf_quad osf_top power_report power_cases power_breakdown_cases scan_sim xprop_sim scan_sim_timed clean ci signoff \
	signoff_earlier

floorplan: $(PLACE_DIR)/1_floorplan.odb
pins: $(PLACE_DIR)/2_pins.odb
macros: $(PLACE_DIR)/3_macros.odb
pdn: $(PLACE_DIR)/4_pdn.odb
scan_swap: $(PLACE_DIR)/5_scan_swap.odb
global_place: $(PLACE_DIR)/6_global_place.odb
scan_stitch: $(PLACE_DIR)/7_scan_stitch.odb
detail_place: $(PLACE_DIR)/8_detail_place.odb
netlist: $(PLACE_DIR)/8_detail_place.v
place: detail_place
cts: $(PLACE_DIR)/9_cts.odb
route: $(PLACE_DIR)/10_route.odb
eco: $(PLACE_DIR)/11_eco.odb
final: $(FINAL_DIR)/$(LEVEL).odb

$(PLACE_DIR)/1_floorplan.odb: flow/floorplan.tcl $(COMMON) $(SYNTH_NETLIST) $(SDC_FILE) $(PARTITION_VIEWS)
	$(call run_stage,1_floorplan,floorplan)

$(PLACE_DIR)/2_pins.odb: flow/pins.tcl $(PLACE_DIR)/1_floorplan.odb
	$(call run_stage,2_pins,pins)

$(PLACE_DIR)/3_macros.odb: flow/macros.tcl $(PLACE_DIR)/2_pins.odb
	$(call run_stage,3_macros,macros)

$(PLACE_DIR)/4_pdn.odb: flow/pdn.tcl $(PLACE_DIR)/3_macros.odb
	$(call run_stage,4_pdn,pdn)

$(PLACE_DIR)/5_scan_swap.odb: flow/scan_swap.tcl $(PLACE_DIR)/4_pdn.odb
	$(call run_stage,5_scan_swap,scan_swap)

$(PLACE_DIR)/6_global_place.odb: flow/global_place.tcl $(PLACE_DIR)/5_scan_swap.odb
	$(call run_stage,6_global_place,global_place)

$(PLACE_DIR)/7_scan_stitch.odb: flow/scan_stitch.tcl $(PLACE_DIR)/6_global_place.odb
	$(call run_stage,7_scan_stitch,scan_stitch)

$(PLACE_DIR)/8_detail_place.odb: flow/detail_place.tcl $(PLACE_DIR)/7_scan_stitch.odb
	$(call run_stage,8_detail_place,detail_place)

# the netlist without taps and fill
$(PLACE_DIR)/8_detail_place.v: flow/netlist.tcl $(PLACE_DIR)/8_detail_place.odb
	$(call run_stage,8_netlist,netlist)

$(PLACE_DIR)/9_cts.odb: flow/cts.tcl $(PLACE_DIR)/8_detail_place.odb
	$(call run_stage,9_cts,cts)

$(PLACE_DIR)/10_route.odb: flow/route.tcl $(PLACE_DIR)/9_cts.odb
	$(call run_stage,10_route,route)

# repair of the last misses on the extracted routes
$(PLACE_DIR)/11_eco.odb: flow/eco.tcl $(PLACE_DIR)/10_route.odb
	$(call run_stage,11_eco,eco)

# final DEF, routed netlist, parasitics and GDS
$(FINAL_DIR)/$(LEVEL).odb $(FINAL_DIR)/$(LEVEL).def $(FINAL_DIR)/$(LEVEL).gds $(FINAL_DIR)/$(LEVEL).v \
  $(FINAL_DIR)/$(LEVEL).spef &: flow/final.tcl flow/gds.py $(PLACE_DIR)/11_eco.odb
	$(call run_stage,12_final,final)

# each timing view in a session of its own, from constraints without the driving cell
LEVEL_VIEWS = $(if $(filter osf_quad,$(LEVEL)),$(VIEWS_DIR),$(BUILD_DIR)/$(LEVEL)/views)
VIEW_SDC = $(LEVEL_VIEWS)/$(LEVEL).views.sdc
export LEVEL_VIEWS

# the top's database reads the partition through its view of the same corner
partition_view = $(if $(filter osf_top,$(LEVEL)),$(VIEWS_DIR)/osf_quad_$(1).lib)

views: $(LEVEL_VIEWS)/$(LEVEL)_slow.lib $(LEVEL_VIEWS)/$(LEVEL)_typical.lib $(LEVEL_VIEWS)/$(LEVEL)_fast.lib

$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(LEVEL_VIEWS)
	grep -v set_driving_cell $< > $@

$(LEVEL_VIEWS)/$(LEVEL)_slow.lib $(LEVEL_VIEWS)/$(LEVEL).lef &: flow/views.tcl $(FINAL_DIR)/$(LEVEL).odb $(VIEW_SDC) \
  $(call partition_view,slow)
	$(MAKE) CORNER=SS SDC_USE=signoff SDC_FILE=$(VIEW_SDC) view

$(LEVEL_VIEWS)/$(LEVEL)_typical.lib: flow/views.tcl $(FINAL_DIR)/$(LEVEL).odb $(VIEW_SDC) $(call partition_view,typical)
	$(MAKE) CORNER=TT SDC_USE=signoff SDC_FILE=$(VIEW_SDC) view

$(LEVEL_VIEWS)/$(LEVEL)_fast.lib: flow/views.tcl $(FINAL_DIR)/$(LEVEL).odb $(VIEW_SDC) $(call partition_view,fast)
	$(MAKE) CORNER=FF SDC_USE=signoff SDC_FILE=$(VIEW_SDC) view

view:
	$(call run_stage,views_$(CORNER),views)

ifeq ($(LEVEL),osf_top)
$(PARTITION_VIEWS) $(VIEWS_DIR)/osf_quad_typical.lib $(VIEWS_DIR)/osf_quad_fast.lib:
	$(MAKE) LEVEL=osf_quad views
endif

# Views for chip integration, built from each level's final stage into a
# folder of its own with plain names. The kit has one set of extraction
# rules, so the three SPEF files hold the same extraction.
HANDOFF_DIR = $(BUILD_DIR)/handoff/$(LEVEL)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(LEVEL),.lef _slow.lib _typical.lib _fast.lib)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(LEVEL),.gds .v _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc) \
  $(HANDOFF_VIEWS)
export HANDOFF_SDC

handoff: handoff_1.6

handoff_1.0:
	$(MAKE) LEVEL=osf_quad handoff_level
	$(MAKE) LEVEL=osf_top handoff_level

# the ECO releases from their layouts, into build/handoff/release_1.1 and release_1.2
handoff_1.1:
	$(MAKE) LEVEL=osf_quad eco-handoff_level
	$(MAKE) LEVEL=osf_top eco-handoff_level

handoff_1.2:
	$(MAKE) LEVEL=osf_quad eco2-handoff_level
	$(MAKE) LEVEL=osf_top eco2-handoff_level

handoff_1.3:
	$(MAKE) LEVEL=osf_quad eco3-handoff_level
	$(MAKE) LEVEL=osf_top eco3-handoff_level

handoff_level: $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/%: $(LEVEL_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL)_%.spef: $(FINAL_DIR)/$(LEVEL).spef
	@mkdir -p $(@D)
	cp $< $@

# each mode's sign-off constraints as a plain SDC file
$(HANDOFF_DIR)/$(LEVEL)_%.sdc: flow/handoff_sdc.tcl $(FINAL_DIR)/$(LEVEL).odb $(SDC_FILE) $(call partition_view,slow)
	@mkdir -p $(@D)
	$(MAKE) CORNER=SS SIGNOFF_MODE=$* SDC_USE=signoff HANDOFF_SDC=$@ handoff_sdc

handoff_sdc:
	$(call run_stage,handoff_sdc_$(SIGNOFF_MODE),handoff_sdc)

picture: $(PICTURE)

$(PICTURE): flow/picture.tcl $(PLACE_DIR)/8_detail_place.odb
	PICTURE=$@ PICTURE_DEF=$(PLACE_DIR)/8_detail_place.def QT_QPA_PLATFORM=offscreen \
	  taskset -c $(CPUS) $(OPENROAD) -exit -no_splash flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

routed_picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): flow/picture.tcl $(FINAL_DIR)/$(LEVEL).def
	PICTURE=$@ PICTURE_DEF=$(FINAL_DIR)/$(LEVEL).def QT_QPA_PLATFORM=offscreen \
	  taskset -c $(CPUS) $(OPENROAD) -exit -no_splash flow/picture.tcl > $(PLACE_DIR)/routed_picture.log 2>&1

check: $(PLACE_DIR)/8_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --config $(FLOW_CONFIG) --platform $(PLATFORM_DIR) \
	  --lef $(if $(filter osf_top,$(LEVEL)),$(VIEWS_DIR)/osf_quad.lef) \
	  --start $(PLACE_DIR)/4_pdn.def --placed $(PLACE_DIR)/8_detail_place.def

osf_quad:
	$(MAKE) LEVEL=osf_quad place views picture check

osf_top: osf_quad
	$(MAKE) LEVEL=osf_top place picture check

# the placed design against its constraints, macro rules and supplies
flow_check: export CHECK_STAGE = 8_detail_place
flow_check: $(PLACE_DIR)/8_detail_place.odb
	$(call run_stage,checks,checks)

# a constraint that matches nothing must fail the flow check
flow_check_cases: $(PLACE_DIR)/8_detail_place.odb
	@if $(MAKE) --no-print-directory SDC_FILE=tests/cases/bad_constraints/$(LEVEL).sdc flow_check > /dev/null 2>&1; then \
	  echo "tests/cases/bad_constraints: not refused"; exit 1; \
	else \
	  grep "^FAULT" $(PLACE_DIR)/checks.log | head -3; echo "tests/cases/bad_constraints: refused as expected"; \
	fi

# each case is a floorplan that the check must refuse
check_cases:
	@mkdir -p $(BUILD_DIR)/check_cases
	@for case in tests/cases/bad_floorplan*/; do \
	  log=$(BUILD_DIR)/check_cases/$$(basename $$case).log; \
	  if ! $(PYTHON) scripts/check_floorplan.py --case $$case > $$log 2>&1 && grep -q "^FAILED" $$log; then \
	    echo "$$case: refused as expected"; \
	  else \
	    echo "$$case: not refused by a failed rule, see $$log"; exit 1; \
	  fi; \
	done

# reports of the targets that sign-off does not measure, one corner a session
REPORT_CORNERS ?= SS TT FF
REPORT_MODES ?= func shift
REPORT_DIR = $(BUILD_DIR)/$(LEVEL)/reports
REPORT = taskset -c $(CPUS) $(PNR) -exit -no_splash -threads $(THREADS)
TARGETS ?= scripts/targets.tcl
REPORT_DB ?= $(FINAL_DIR)/$(LEVEL).odb
FLOORPLAN_LOG ?= $(PLACE_DIR)/1_floorplan.log
FLAT_TOP ?= $(BUILD_DIR)/osf_top/final/osf_top
FLAT_PARTITION ?= $(BUILD_DIR)/osf_quad/final/osf_quad
# the partitions' own constraints for a flat read of the top
FLAT_SDC ?= sdc/osf_top_flat.sdc
export TARGETS REPORT_DB FLOORPLAN_LOG FLAT_TOP FLAT_PARTITION FLAT_SDC
RESULT_LINES = grep -E "^(PASS|FAIL|Error|hold |database:|parasitics:|netlists:|floorplan log:|views:)"

clock_report:
	@mkdir -p $(REPORT_DIR); status=0; \
	for corner in $(REPORT_CORNERS); do \
	  log=$(REPORT_DIR)/clock_$$corner.log; \
	  CORNER=$$corner SDC_USE=signoff SIGNOFF_MODE=func $(REPORT) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  $(RESULT_LINES) $$log; \
	done; exit $$status

# hold cells are judged under the constraints that repair ran with
hold_report:
	@mkdir -p $(REPORT_DIR); status=0; \
	for corner in $(REPORT_CORNERS); do \
	  log=$(REPORT_DIR)/hold_$$corner.log; \
	  CORNER=$$corner $(REPORT) scripts/hold_report.tcl > $$log 2>&1 || status=1; \
	  $(RESULT_LINES) $$log; \
	done; exit $$status

vt_report:
	@mkdir -p $(REPORT_DIR)
	@$(REPORT) scripts/vt_report.tcl > $(REPORT_DIR)/vt.log 2>&1; status=$$?; \
	  $(RESULT_LINES) $(REPORT_DIR)/vt.log; exit $$status

# the top and its partitions, read flat
# The top's paths are given here, because a sub-make would keep the exported
# paths of the level it was called from.
FLAT_ENV = DESIGN_NAME=osf_top FLOW_CONFIG=flow/config/osf_top.tcl SDC_FILE=sdc/osf_top.sdc \
	PLACE_DIR=$(BUILD_DIR)/osf_top/place FINAL_DIR=$(BUILD_DIR)/osf_top/final
FLAT_DIR = $(BUILD_DIR)/osf_top/reports

flat_timing:
	@mkdir -p $(FLAT_DIR); status=0; \
	for corner in $(REPORT_CORNERS); do \
	  for mode in $(REPORT_MODES); do \
	    log=$(FLAT_DIR)/flat_$${corner}_$$mode.log; \
	    $(FLAT_ENV) CORNER=$$corner SDC_USE=signoff SIGNOFF_MODE=$$mode $(REPORT) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    $(RESULT_LINES) $$log; \
	  done; \
	done; exit $$status

# Each case holds an input that its report must refuse. Its file case gives
# the make target with its variables, and then the reason that must be printed.
REPORT_CASES ?= report
report_cases:
	@mkdir -p $(BUILD_DIR)/$(REPORT_CASES)_cases
	@for case in tests/cases/$(REPORT_CASES)_*/; do \
	  name=$$(basename $$case); log=$(BUILD_DIR)/$(REPORT_CASES)_cases/$$name.log; \
	  command=$$(sed -n 1p $$case/case); reason=$$(sed -n 2p $$case/case); \
	  if $(MAKE) --no-print-directory $$command > $$log 2>&1; then \
	    echo "$$case: not refused, see $$log"; exit 1; \
	  elif grep "^FAIL" $$log | grep -qF "$$reason"; then \
	    grep "^FAIL" $$log | grep -F "$$reason" | head -1; echo "$$case: refused as expected"; \
	  else \
	    echo "$$case: not refused for its reason ($$reason), see $$log"; exit 1; \
	  fi; \
	done

# Each hand-off Liberty read back against its level's routed database, the
# database's session first at each corner, since the Liberty's session times
# the wrapper with the database's reference arrivals.
READBACK_DIR ?= $(BUILD_DIR)/$(LEVEL)/readback
READBACK_CORNERS ?= SS TT FF
READBACK_LIB_SS ?= $(HANDOFF_DIR)/$(LEVEL)_slow.lib
READBACK_LIB_TT ?= $(HANDOFF_DIR)/$(LEVEL)_typical.lib
READBACK_LIB_FF ?= $(HANDOFF_DIR)/$(LEVEL)_fast.lib
readback_session = log=$(READBACK_DIR)/$(2)_$(1).log; \
	CORNER=$(1) SDC_USE=signoff SIGNOFF_MODE=func READBACK_STEP=$(2) READBACK_DIR=$(READBACK_DIR) \
	  READBACK_LIB=$(READBACK_LIB_$(1)) READBACK_LEF=$(HANDOFF_DIR)/$(LEVEL).lef READBACK_NETLIST=$(HANDOFF_DIR)/$(LEVEL).v \
	  $(REPORT) scripts/liberty_readback.tcl > $$log 2>&1 || status=1; \
	$(RESULT_LINES) $$log;

liberty_readback:
	@mkdir -p $(READBACK_DIR); status=0; \
	$(foreach corner,$(READBACK_CORNERS),$(call readback_session,$(corner),database) $(call readback_session,$(corner),liberty)) \
	exit $$status

# bad views that the read-back must refuse, each with its reason in its file case
readback_cases:
	@$(MAKE) --no-print-directory REPORT_CASES=readback report_cases

# idle against full-load standard-cell power, one corner a session
POWER_DIR ?= $(BUILD_DIR)/$(LEVEL)/power
POWER_CORNERS ?= SS TT FF
POWER_LIMIT_PCT ?= 15
POWER_MIN_REGISTER_PCT ?= 95
POWER_SCOPE_osf_quad = osf_tb.dut.u_quad0
POWER_SCOPE_osf_top = osf_tb.dut
POWER_SCOPE ?= $(POWER_SCOPE_$(LEVEL))
POWER_IDLE_LOW_PORTS ?= pipe_rx_valid*

# units of the breakdown by RTL hierarchy, besides the clock network, the port
# buffers and the rest
POWER_UNITS_osf_quad = g_lane* u_regs u_packer
POWER_UNITS_osf_top = u_timestamp u_cfg_decoder u_deskew_ctrl u_queue* u_merge qrec_data_q reg_rdata_q
POWER_UNITS = $(POWER_UNITS_$(LEVEL))

# make options that keep the final databases as built, for reports on layouts
# that are older than a later checkout (make reports sets them)
KEEP_LAYOUTS ?=

# a level summed into the block gives its ratio without a verdict
POWER_JUDGE_LEVEL ?= 1

# The top reads its placed database until its final stage can be built. Set
# routed then, and its power reports read osf_top/final.
POWER_TOP_STAGE ?= placed
ifeq ($(filter placed routed,$(POWER_TOP_STAGE)),)
$(error POWER_TOP_STAGE is placed or routed, not $(POWER_TOP_STAGE))
endif
POWER_TOP_DB = $(if $(filter routed,$(POWER_TOP_STAGE)),$(BUILD_DIR)/osf_top/final/osf_top.odb,$(BUILD_DIR)/osf_top/place/8_detail_place.odb)
POWER_PARTITION_DB = $(BUILD_DIR)/osf_quad/final/osf_quad.odb
ifeq ($(LEVEL),osf_top)
POWER_DB ?= $(POWER_TOP_DB)
POWER_STAGE ?= $(POWER_TOP_STAGE)
else
POWER_DB ?= $(POWER_PARTITION_DB)
POWER_STAGE ?= routed
endif

# windows in ns: idle after reset with capture disarmed and no lane active,
# full load after every lane is in step and before the disarm
POWER_IDLE_WINDOW ?= 500 3000
POWER_LOAD_WINDOW ?= 1000 6000
POWER_RUNS = workload $(ACTIVITY_DIR)/workload.vcd $(POWER_LOAD_WINDOW) load \
	idle $(ACTIVITY_DIR)/idle.vcd $(POWER_IDLE_WINDOW) idle

export POWER_DIR POWER_LIMIT_PCT POWER_MIN_REGISTER_PCT POWER_SCOPE POWER_IDLE_LOW_PORTS POWER_DB POWER_STAGE POWER_RUNS \
	POWER_UNITS POWER_JUDGE_LEVEL PYTHON

power_report: $(POWER_DB) $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/idle.vcd scripts/power_report.tcl \
  scripts/map_activity.py scripts/power_breakdown.py
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/*.result $(POWER_DIR)/*.breakdown
	@status=0; \
	for corner in $(POWER_CORNERS); do \
	  CORNER=$$corner taskset -c $(CPUS) $(PNR) -exit -no_splash -threads $(THREADS) -log $(POWER_DIR)/$$corner.log \
	    scripts/power_report.tcl > /dev/null || status=1; \
	  grep -h "^FAULT\|^POWER" $(POWER_DIR)/$$corner.log || status=1; \
	done; \
	(printf "%-8s %-6s %9s %9s %9s %9s %9s %9s %9s %s\n" level corner idle_mW leak_mW load_mW leak_mW \
	   macro_idle macro_load ratio_pct verdict; \
	 awk 'NF >= 12 { printf "%-8s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.2f %s\n", \
	   $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$12 } NF < 12 { print }' \
	   $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(corner).result)) | tee $(POWER_DIR)/power.txt; \
	$(PYTHON) scripts/power_breakdown.py --folder $(POWER_DIR) --design $(LEVEL) --corners $(POWER_CORNERS) \
	  --units $(foreach unit,$(POWER_UNITS),'$(unit)') > $(POWER_DIR)/breakdown.txt || status=1; \
	grep -h "^PASS\|^FAULT" $(POWER_DIR)/breakdown.txt; \
	exit $$status

# each case is a bad activity input that the partition's power report must refuse
power_cases: $(POWER_DB) $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/idle.vcd
	@test "$(LEVEL)" = osf_quad || { echo "power_cases: the cases are the partition's, run with LEVEL=osf_quad"; exit 1; }
	@for case in tests/cases/bad_power_*/; do \
	  name=$$(basename $$case); log=$(BUILD_DIR)/power_cases/$$name.log; mkdir -p $(BUILD_DIR)/power_cases; \
	  if $(MAKE) --no-print-directory $(KEEP_LAYOUTS) -f Makefile -f $$case/settings.mk POWER_CORNERS=SS \
	      POWER_DIR=$(BUILD_DIR)/power_cases/$$name power_report > $$log 2>&1; then \
	    echo "$$case: not refused, see $$log"; exit 1; \
	  elif grep -q "^FAULT" $$log; then \
	    grep "^FAULT" $$log | head -3; echo "$$case: refused as expected"; \
	  else \
	    echo "$$case: failed without a fault, see $$log"; exit 1; \
	  fi; \
	done

# each case is a level's power folder whose breakdown must be refused, with the
# reason in its file reason
power_breakdown_cases:
	@for case in tests/cases/bad_breakdown*/; do \
	  reason=$$(cat $$case/reason); \
	  if output=$$($(PYTHON) scripts/power_breakdown.py --folder $$case --design osf_quad --corners SS \
	      --units $(foreach unit,$(POWER_UNITS_osf_quad),'$(unit)')); then \
	    echo "$$case: not refused"; exit 1; \
	  elif echo "$$output" | grep "^FAULT" | grep -qF "$$reason"; then \
	    echo "$$output" | grep "^FAULT" | grep -F "$$reason" | head -1; echo "$$case: refused as expected"; \
	  else \
	    echo "$$case: not refused for its reason ($$reason)"; exit 1; \
	  fi; \
	done

# The block's idle power is the top's own cells and the four partitions, each
# read onto the partition's database with its own activity, summed per corner.
# The levels' reports run side by side under make -j.
POWER_BLOCK_DIR ?= $(BUILD_DIR)/power_block
POWER_PARTITIONS ?= u_quad0 u_quad1 u_quad2 u_quad3
POWER_BLOCK_LEVELS = osf_top $(POWER_PARTITIONS)
power_scope = $(or $(POWER_SCOPE_$(1)),$(POWER_SCOPE_osf_top).$(1))
power_level_settings = POWER_CORNERS="$(POWER_CORNERS)" POWER_JUDGE_LEVEL=0 POWER_DIR=$(POWER_BLOCK_DIR)/$(1)

.PHONY: power_block power_block_inputs power_block_cases $(addprefix power_block_,$(POWER_BLOCK_LEVELS))

# the shared inputs first, so that no two levels build them at once
power_block_inputs:
	@$(MAKE) --no-print-directory $(KEEP_LAYOUTS) LEVEL=osf_quad $(POWER_PARTITION_DB) $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/idle.vcd
	@$(MAKE) --no-print-directory $(KEEP_LAYOUTS) LEVEL=osf_top POWER_TOP_STAGE=$(POWER_TOP_STAGE) $(POWER_TOP_DB)
	@rm -rf $(POWER_BLOCK_DIR)

# a level's status is kept for the sum, which refuses a level that did not end cleanly
power_block_osf_top: power_block_inputs
	@mkdir -p $(POWER_BLOCK_DIR)/osf_top
	@$(MAKE) --no-print-directory $(KEEP_LAYOUTS) LEVEL=osf_top $(call power_level_settings,osf_top) POWER_SCOPE=$(POWER_SCOPE_osf_top) \
	  POWER_STAGE=$(POWER_TOP_STAGE) POWER_DB=$(POWER_TOP_DB) power_report > $(POWER_BLOCK_DIR)/osf_top.log 2>&1; \
	  echo $$? > $(POWER_BLOCK_DIR)/osf_top/status

$(addprefix power_block_,$(POWER_PARTITIONS)): power_block_%: power_block_inputs
	@mkdir -p $(POWER_BLOCK_DIR)/$*
	@$(MAKE) --no-print-directory $(KEEP_LAYOUTS) LEVEL=osf_quad $(call power_level_settings,$*) POWER_SCOPE=$(call power_scope,$*) \
	  POWER_STAGE=routed POWER_DB=$(POWER_PARTITION_DB) power_report > $(POWER_BLOCK_DIR)/$*.log 2>&1; \
	  echo $$? > $(POWER_BLOCK_DIR)/$*/status

power_block: $(addprefix power_block_,$(POWER_BLOCK_LEVELS))
	@$(PYTHON) scripts/power_block.py --folder $(POWER_BLOCK_DIR) --top osf_top --top-scope $(POWER_SCOPE_osf_top) \
	  --partition osf_quad --corners $(POWER_CORNERS) --limit $(POWER_LIMIT_PCT) $(POWER_PARTITIONS) \
	  > $(POWER_BLOCK_DIR)/power_block.txt; status=$$?; cat $(POWER_BLOCK_DIR)/power_block.txt; exit $$status

# each case is a bad input of the block's sum, refused with the reason in its file reason
power_block_cases:
	@for case in tests/cases/bad_block_power_*/; do \
	  name=$$(basename $$case); log=$(BUILD_DIR)/power_block_cases/$$name.log; mkdir -p $(BUILD_DIR)/power_block_cases; \
	  reason=$$(cat $$case/reason); \
	  if $(MAKE) --no-print-directory $(KEEP_LAYOUTS) -f Makefile -f $$case/settings.mk POWER_CORNERS=SS \
	      POWER_BLOCK_DIR=$(BUILD_DIR)/power_block_cases/$$name power_block > $$log 2>&1; then \
	    echo "$$case: not refused, see $$log"; exit 1; \
	  elif grep "^FAULT" $$log | grep -qF "$$reason"; then \
	    grep "^FAULT" $$log | grep -F "$$reason" | head -1; echo "$$case: refused as expected"; \
	  else \
	    echo "$$case: not refused for its reason ($$reason), see $$log"; exit 1; \
	  fi; \
	done

# Hold cells and power of both levels and the block at every corner, read from
# the final databases as they stand, into short text files for excerpts.
REPORTS_DIR ?= $(BUILD_DIR)/reports
# REPORTS_SUFFIX=_eco reads the 1.1 layouts, _eco2 those of 1.2
REPORTS_SUFFIX ?=
REPORTS_TOP_DB = $(BUILD_DIR)/osf_top$(REPORTS_SUFFIX)/final/osf_top.odb
REPORTS_KEEP = -o $(POWER_PARTITION_DB) -o $(REPORTS_TOP_DB)
REPORTS_RUN = commit $$(git describe --always --dirty), $(POWER_PARTITION_DB) of $$(date -r $(POWER_PARTITION_DB) \
	'+%F %T' 2>/dev/null || echo none) and $(REPORTS_TOP_DB) of \
	$$(date -r $(REPORTS_TOP_DB) '+%F %T' 2>/dev/null || echo none)

.PHONY: reports
reports:
	@rm -rf $(REPORTS_DIR)
	@mkdir -p $(REPORTS_DIR)
	@for level in osf_quad osf_top; do \
	  folder=$(BUILD_DIR)/$${level}$(REPORTS_SUFFIX); \
	  $(MAKE) --no-print-directory LEVEL=$$level REPORT_CORNERS="$(REPORT_CORNERS)" PLACE_DIR=$$folder/place \
	    FINAL_DIR=$$folder/final REPORT_DIR=$$folder/reports REPORT_DB=$$folder/final/$$level.odb hold_report \
	    > $(REPORTS_DIR)/hold_$$level.log 2>&1; echo $$? > $(REPORTS_DIR)/hold_$$level.status; \
	done
	@$(MAKE) --no-print-directory -j 2 KEEP_LAYOUTS="$(REPORTS_KEEP)" POWER_TOP_STAGE=routed POWER_TOP_DB=$(REPORTS_TOP_DB) \
	  POWER_CORNERS="$(REPORT_CORNERS)" power_block > $(REPORTS_DIR)/power_block.log 2>&1; \
	  echo $$? > $(REPORTS_DIR)/power_block.status
	@$(PYTHON) scripts/reports.py --folder $(REPORTS_DIR) --power $(POWER_BLOCK_DIR) --levels osf_quad osf_top \
	  --top osf_top --partition osf_quad --partitions $(POWER_PARTITIONS) --corners $(REPORT_CORNERS) \
	  --run "$(REPORTS_RUN)"

# gate-level scan shift and capture, and the four-state reset run; the top takes its routed
# netlist once there is one, with the partition's routed netlist inside
GATE_SIM_DIR = $(BUILD_DIR)/$(LEVEL)/sim
CELL_MODELS = $(BUILD_DIR)/sim/asap7_cells.v
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
MACRO_MODELS = $(wildcard rtl/models/*.v)

SCAN_GROUPS = --group synchronizers=*sync*.stage* --group gate_enables=*gate_enable*,*gate_ran* \
  --group configuration=*lane_enable*,*lane_number*,*scratch*,*cfg_decoder.arm* --group timestamp=u_timestamp.*

# the loads before the two capture pulses put a register write in flight, so that configuration
# registers take new values: LANE_ENABLE then LANE_NUMBER in a quad, SCRATCH then CTRL at the top
quad_writes = $(foreach load,0 1,--preset $(load):$(1)reg_valid_q=1 --preset $(load):$(1)reg_write_q=1) \
  --preset 0:$(1)reg_addr_q=0x00 --preset 1:$(1)reg_addr_q=0x01
top_writes = $(foreach load,0 1,--preset $(load):u_cfg_decoder.word_valid=1 --preset $(load):u_cfg_decoder.word_is_data=1) \
  --preset 0:u_cfg_decoder.write_address=0x0006 --preset 1:u_cfg_decoder.write_address=0x0000

# the top before routing is simulated placed, but a release's own checks
# (ECO_READ) take its routed netlist or fail
ifeq ($(LEVEL),osf_top)
GATE_NETLIST = $(if $(or $(wildcard $(FINAL_DIR)/osf_top.v),$(ECO_READ)),$(FINAL_DIR)/osf_top.v,$(PLACE_DIR)/8_detail_place.v)
GATE_PARTITION = $(BUILD_DIR)/osf_quad/final/osf_quad.v
SCAN_OPTIONS = --chains 16 --partition u_quad:4 $(SCAN_GROUPS) $(call quad_writes,u_quad?/) $(top_writes)
else
GATE_NETLIST = $(FINAL_DIR)/osf_quad.v
GATE_PARTITION =
SCAN_OPTIONS = --chains 4 --drive core_clk=scan_clk $(SCAN_GROUPS) $(call quad_writes,)
endif

# the kit's models carry the RVT names only; the LVT and SLVT cells have the same function
$(CELL_MODELS): $(KIT_MODELS)
	@[ -n "$(KIT_MODELS)" ] || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(KIT_MODELS); done > $@

scan_sim xprop_sim: $(CELL_MODELS) $(GATE_NETLIST)
	SIM_NETLIST="$(SIM_NETLIST)" SIM_RTL="$(SIM_RTL)" PYTHON=$(PYTHON) SCAN_OPTIONS="$(SCAN_OPTIONS)" \
	  CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)" \
	  RTL_SOURCES="$(RTL) $(MACRO_MODELS) $(wildcard tb/cells/*.sv)" \
	  taskset -c $(CPUS) bash scripts/gate_sim.sh $(@:_sim=) $(LEVEL) $(GATE_SIM_DIR)/$(@:_sim=) \
	  $(GATE_NETLIST) $(GATE_PARTITION)

# the partition's shift with its routed delays, the minimum ones of the fast corner, where the
# chains come closest to hold
TIMED_DIR = $(GATE_SIM_DIR)/timed
TIMED_SDF = $(TIMED_DIR)/$(LEVEL)_shift_ff.sdf

$(TIMED_SDF): scripts/write_sdf.tcl $(FINAL_DIR)/$(LEVEL).odb $(SDC_FILE)
	mkdir -p $(@D)
	SDF_FILE=$@ CORNER=FF taskset -c $(CPUS) $(PNR) -exit -no_splash -threads $(THREADS) \
	  -log $(TIMED_DIR)/write_sdf.log scripts/write_sdf.tcl > /dev/null

ifeq ($(LEVEL),osf_quad)
scan_sim_timed: $(CELL_MODELS) $(GATE_NETLIST) $(TIMED_SDF)
	SIM_NETLIST="$(call sim_netlist_sdf,scan_tb.dut.dut,$(TIMED_DIR)/current.sdf,$(TIMED_DIR)/violations.txt)" \
	  SIM_SDF_CHECK="$(SIM_SDF_CHECK)" SDF_FILE=$(TIMED_SDF) SDF_CURRENT=$(TIMED_DIR)/current.sdf \
	  PYTHON=$(PYTHON) SCAN_OPTIONS="$(SCAN_OPTIONS)" CELL_MODELS=$(CELL_MODELS) MACRO_MODELS="$(MACRO_MODELS)" \
	  taskset -c $(CPUS) bash scripts/gate_sim.sh timed $(LEVEL) $(TIMED_DIR) $(GATE_NETLIST)
else
scan_sim_timed:
	@echo "scan_sim_timed: the partition only, the top has no routed delays yet"; exit 1
endif

clean:
	rm -rf $(PLACE_DIR)

# continuous integration, the project's test command
ci:
	bash scripts/ci.sh

# Every level from the checkout to GDS with the ECOs, the sign-off of the
# newest release and the project's own checks. SIGNOFF_RELEASES names others,
# each built from the checkout alone, and signoff_earlier signs off the
# releases before the newest.
SIGNOFF_RELEASES ?= 1.6

signoff:
	bash scripts/signoff.sh $(SIGNOFF_RELEASES)

signoff_earlier:
	bash scripts/signoff.sh 1.0 1.1 1.2 1.3 1.4 1.5

# Functional ECOs of the released partition. Each release's patches in
# eco/release_N apply, after those of the releases before it, to copies of the
# RTL, the bench and its model, and its layout starts from the final database
# of the release before it as make builds it. The top keeps its own layout and
# takes the new partition.
ECO_PATCHES = $(sort $(wildcard eco/release_1.1/*.patch))
ECO2_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/release_1.2/*.patch))
ECO3_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard eco/release_1.3/*.patch))

# release 1.1
ECO_DIR = $(BUILD_DIR)/eco
ECO_STAMP = $(ECO_DIR)/patched
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
QUAD_ECO = $(BUILD_DIR)/osf_quad_eco
TOP_ECO = $(BUILD_DIR)/osf_top_eco

# release 1.2
ECO2_DIR = $(BUILD_DIR)/eco2
ECO2_STAMP = $(ECO2_DIR)/patched
ECO2_RTL = $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(RTL))
QUAD_ECO2 = $(BUILD_DIR)/osf_quad_eco2
TOP_ECO2 = $(BUILD_DIR)/osf_top_eco2

# release 1.3
ECO3_DIR = $(BUILD_DIR)/eco3
ECO3_STAMP = $(ECO3_DIR)/patched
ECO3_RTL = $(patsubst rtl/%,$(ECO3_DIR)/rtl/%,$(RTL))
QUAD_ECO3 = $(BUILD_DIR)/osf_quad_eco3
TOP_ECO3 = $(BUILD_DIR)/osf_top_eco3

# releases 1.4 to 1.6, new layouts of the patched sources (below)
ECO4_PATCHES = $(ECO3_PATCHES) $(sort $(wildcard eco/release_1.4/*.patch))
ECO4_DIR = $(BUILD_DIR)/eco4
ECO4_STAMP = $(ECO4_DIR)/patched
ECO4_RTL = $(patsubst rtl/%,$(ECO4_DIR)/rtl/%,$(RTL))
ECO5_PATCHES = $(ECO4_PATCHES) $(sort $(wildcard eco/release_1.5/*.patch))
ECO5_DIR = $(BUILD_DIR)/eco5
ECO5_STAMP = $(ECO5_DIR)/patched
ECO5_RTL = $(patsubst rtl/%,$(ECO5_DIR)/rtl/%,$(RTL))
ECO6_PATCHES = $(ECO5_PATCHES) $(sort $(wildcard eco/release_1.6/*.patch))
ECO6_DIR = $(BUILD_DIR)/eco6
ECO6_STAMP = $(ECO6_DIR)/patched
ECO6_RTL = $(patsubst rtl/%,$(ECO6_DIR)/rtl/%,$(RTL))

QUAD_RELEASED = $(BUILD_DIR)/osf_quad/final/osf_quad
TOP_RELEASED = $(BUILD_DIR)/osf_top/final/osf_top

# a layout session on an ECO's folders:
# $(call eco_session,LEVEL,PLACE,FINAL,STAGE,SCRIPT,SETTINGS,PARTITION_FOLDER)
eco_session = mkdir -p $(2) && env DESIGN_NAME=$(1) FLOW_CONFIG=flow/config/$(1).tcl SDC_FILE=sdc/$(1).sdc \
	PLACE_DIR=$(2) FINAL_DIR=$(3) VIEWS_DIR=$(7)/views LEVEL_VIEWS=$(7)/views $(6) \
	/usr/bin/time -f "$(4): %e s, %M kB" -o $(2)/$(4).time \
	taskset -c $(CPUS) $(PNR) -exit -no_splash -threads $(THREADS) -log $(2)/$(4).log flow/$(5).tcl > /dev/null && \
	cat $(2)/$(4).time

# patched sources: $(call eco_copy,FOLDER,PATCHES)
define eco_copy
	rm -rf $(1)/rtl $(1)/tb $(1)/model
	mkdir -p $(1)
	cp -r rtl tb model $(1)/
	for patch in $(2); do patch -p1 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$patch || exit 1; done
	touch $(1)/patched
endef

# the partition's timing views and abstract, each corner in a session of its own
# $(call eco_view,PARTITION_FOLDER,CORNER)
eco_view = $(call eco_session,osf_quad,$(1)/place,$(1)/final,views_$(2),views,CORNER=$(2) SDC_USE=signoff \
	SDC_FILE=$(1)/views/osf_quad.views.sdc,$(1))

.PHONY: eco eco_sources eco_synth eco_quad eco_views eco_top equivalence-eco \
	eco2 eco2_sources eco2_synth eco2_quad eco2_views eco2_top equivalence-eco2 \
	eco3 eco3_sources eco3_synth eco3_quad eco3_views eco3_top equivalence-eco3 equivalence-eco3-top

# a sub-make that reads the layouts of a release (ECO_READ) builds none of them
ifndef ECO_READ

eco: eco_quad eco_views eco_top
eco2: eco2_quad eco2_views eco2_top
eco3: eco3_quad eco3_views eco3_top

eco_sources: $(ECO_STAMP)
eco2_sources: $(ECO2_STAMP)
eco3_sources: $(ECO3_STAMP)

ECO_SOURCES = $(RTL) $(wildcard rtl/models/*.v) tb/osf_tb.sv model/osf_model_pkg.sv

$(ECO_STAMP): $(ECO_SOURCES) $(ECO_PATCHES)
	$(call eco_copy,$(ECO_DIR),$(ECO_PATCHES))

$(ECO2_STAMP): $(ECO_SOURCES) $(ECO2_PATCHES)
	$(call eco_copy,$(ECO2_DIR),$(ECO2_PATCHES))

$(ECO3_STAMP): $(ECO_SOURCES) $(ECO3_PATCHES)
	$(call eco_copy,$(ECO3_DIR),$(ECO3_PATCHES))

# the patched RTL synthesized as the release was, for the equivalence of the ECO
eco_synth: $(QUAD_ECO)/synth/osf_quad.v
eco2_synth: $(QUAD_ECO2)/synth/osf_quad.v

$(QUAD_ECO)/synth/osf_quad.v: $(ECO_STAMP) sdc/osf_quad.sdc tools/synth.tcl
	$(MAKE) ECO_READ=1 RTL="$(ECO_RTL)" QUAD_SYNTH=$(QUAD_ECO)/synth $@

$(QUAD_ECO2)/synth/osf_quad.v: $(ECO2_STAMP) sdc/osf_quad.sdc tools/synth.tcl
	$(MAKE) ECO_READ=1 RTL="$(ECO2_RTL)" QUAD_SYNTH=$(QUAD_ECO2)/synth $@

eco3_synth: $(QUAD_ECO3)/synth/osf_quad.v $(TOP_ECO3)/synth/osf_top.v

# the partition's edit on the database of the release before, then its final files
eco_quad: $(QUAD_ECO)/final/osf_quad.odb
eco2_quad: $(QUAD_ECO2)/final/osf_quad.odb

$(QUAD_ECO)/place/11_eco.odb: flow/eco_join.tcl $(QUAD_RELEASED).odb
	$(call eco_session,osf_quad,$(QUAD_ECO)/place,$(QUAD_ECO)/final,11_eco,eco_join,ECO_START=$(QUAD_RELEASED).odb,$(QUAD_ECO))

$(QUAD_ECO2)/place/11_eco.odb: flow/eco_release_stop.tcl $(QUAD_ECO)/final/osf_quad.odb
	$(call eco_session,osf_quad,$(QUAD_ECO2)/place,$(QUAD_ECO2)/final,11_eco,eco_release_stop,\
	  ECO_START=$(QUAD_ECO)/final/osf_quad.odb,$(QUAD_ECO2))

$(QUAD_ECO)/final/osf_quad.odb $(QUAD_ECO)/final/osf_quad.def $(QUAD_ECO)/final/osf_quad.gds \
  $(QUAD_ECO)/final/osf_quad.v $(QUAD_ECO)/final/osf_quad.spef &: flow/final.tcl flow/gds.py $(QUAD_ECO)/place/11_eco.odb
	$(call eco_session,osf_quad,$(QUAD_ECO)/place,$(QUAD_ECO)/final,12_final,final,,$(QUAD_ECO))

$(QUAD_ECO2)/final/osf_quad.odb $(QUAD_ECO2)/final/osf_quad.def $(QUAD_ECO2)/final/osf_quad.gds \
  $(QUAD_ECO2)/final/osf_quad.v $(QUAD_ECO2)/final/osf_quad.spef &: flow/final.tcl flow/gds.py $(QUAD_ECO2)/place/11_eco.odb
	$(call eco_session,osf_quad,$(QUAD_ECO2)/place,$(QUAD_ECO2)/final,12_final,final,,$(QUAD_ECO2))

eco_views: $(addprefix $(QUAD_ECO)/views/osf_quad_,slow.lib typical.lib fast.lib)
eco2_views: $(addprefix $(QUAD_ECO2)/views/osf_quad_,slow.lib typical.lib fast.lib)

$(QUAD_ECO)/views/osf_quad.views.sdc $(QUAD_ECO2)/views/osf_quad.views.sdc: sdc/osf_quad.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(QUAD_ECO)/views/osf_quad_slow.lib $(QUAD_ECO)/views/osf_quad.lef &: flow/views.tcl $(QUAD_ECO)/final/osf_quad.odb \
  $(QUAD_ECO)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO),SS)

$(QUAD_ECO)/views/osf_quad_typical.lib: flow/views.tcl $(QUAD_ECO)/final/osf_quad.odb $(QUAD_ECO)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO),TT)

$(QUAD_ECO)/views/osf_quad_fast.lib: flow/views.tcl $(QUAD_ECO)/final/osf_quad.odb $(QUAD_ECO)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO),FF)

$(QUAD_ECO2)/views/osf_quad_slow.lib $(QUAD_ECO2)/views/osf_quad.lef &: flow/views.tcl $(QUAD_ECO2)/final/osf_quad.odb \
  $(QUAD_ECO2)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO2),SS)

$(QUAD_ECO2)/views/osf_quad_typical.lib: flow/views.tcl $(QUAD_ECO2)/final/osf_quad.odb $(QUAD_ECO2)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO2),TT)

$(QUAD_ECO2)/views/osf_quad_fast.lib: flow/views.tcl $(QUAD_ECO2)/final/osf_quad.odb $(QUAD_ECO2)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO2),FF)

# The top's database of the release before, unchanged, written again with the
# new partition's views and layout merged into its GDS.
eco_top: $(TOP_ECO)/final/osf_top.odb
eco2_top: $(TOP_ECO2)/final/osf_top.odb

$(TOP_ECO)/place/11_eco.odb: $(TOP_RELEASED).odb
	@mkdir -p $(@D)
	cp $< $@

$(TOP_ECO2)/place/11_eco.odb: $(TOP_ECO)/final/osf_top.odb
	@mkdir -p $(@D)
	cp $< $@

$(TOP_ECO)/final/osf_top.odb $(TOP_ECO)/final/osf_top.def $(TOP_ECO)/final/osf_top.gds \
  $(TOP_ECO)/final/osf_top.v $(TOP_ECO)/final/osf_top.spef &: flow/final.tcl flow/gds.py $(TOP_ECO)/place/11_eco.odb \
  $(QUAD_ECO)/final/osf_quad.gds $(QUAD_ECO)/views/osf_quad_slow.lib
	$(call eco_session,osf_top,$(TOP_ECO)/place,$(TOP_ECO)/final,12_final,final,,$(QUAD_ECO))

# release 1.3 edits the partition of release 1.2
eco3_quad: $(QUAD_ECO3)/final/osf_quad.odb
eco3_views: $(addprefix $(QUAD_ECO3)/views/osf_quad_,slow.lib typical.lib fast.lib)
eco3_top: $(TOP_ECO3)/final/osf_top.odb

$(QUAD_ECO3)/synth/osf_quad.v: $(ECO3_STAMP) sdc/osf_quad.sdc tools/synth.tcl
	$(MAKE) ECO_READ=1 RTL="$(ECO3_RTL)" QUAD_SYNTH=$(QUAD_ECO3)/synth $@

$(TOP_ECO3)/synth/osf_top.v: $(ECO3_STAMP) sdc/osf_top.sdc tools/synth.tcl
	$(MAKE) ECO_READ=1 RTL="$(ECO3_RTL)" TOP_SYNTH=$(TOP_ECO3)/synth $@

# two edits, the stop over a release in PARKED, then the late join
$(QUAD_ECO3)/place/11_eco_park_stop.odb: flow/eco_park_stop.tcl flow/eco_edit.tcl $(QUAD_ECO2)/final/osf_quad.odb
	$(call eco_session,osf_quad,$(QUAD_ECO3)/place,$(QUAD_ECO3)/final,11_eco_park_stop,eco_park_stop,\
	  ECO_START=$(QUAD_ECO2)/final/osf_quad.odb ECO_STAGE=11_eco_park_stop,$(QUAD_ECO3))

$(QUAD_ECO3)/place/11_eco.odb: flow/eco_late_join.tcl flow/eco_edit.tcl $(QUAD_ECO3)/place/11_eco_park_stop.odb \
  $(ECO_LOGIC_DIR)/late_join_read.v
	$(call eco_session,osf_quad,$(QUAD_ECO3)/place,$(QUAD_ECO3)/final,11_eco,eco_late_join,\
	  ECO_START=$(QUAD_ECO3)/place/11_eco_park_stop.odb ECO_STAGE=11_eco ECO_LOGIC=$(ECO_LOGIC_DIR)/late_join_read.v,$(QUAD_ECO3))

$(QUAD_ECO3)/final/osf_quad.odb $(QUAD_ECO3)/final/osf_quad.def $(QUAD_ECO3)/final/osf_quad.gds \
  $(QUAD_ECO3)/final/osf_quad.v $(QUAD_ECO3)/final/osf_quad.spef &: flow/final.tcl flow/gds.py $(QUAD_ECO3)/place/11_eco.odb
	$(call eco_session,osf_quad,$(QUAD_ECO3)/place,$(QUAD_ECO3)/final,12_final,final,,$(QUAD_ECO3))

$(QUAD_ECO3)/views/osf_quad.views.sdc: sdc/osf_quad.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(QUAD_ECO3)/views/osf_quad_slow.lib $(QUAD_ECO3)/views/osf_quad.lef &: flow/views.tcl $(QUAD_ECO3)/final/osf_quad.odb \
  $(QUAD_ECO3)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO3),SS)

$(QUAD_ECO3)/views/osf_quad_typical.lib: flow/views.tcl $(QUAD_ECO3)/final/osf_quad.odb $(QUAD_ECO3)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO3),TT)

$(QUAD_ECO3)/views/osf_quad_fast.lib: flow/views.tcl $(QUAD_ECO3)/final/osf_quad.odb $(QUAD_ECO3)/views/osf_quad.views.sdc
	$(call eco_view,$(QUAD_ECO3),FF)

# the controller's edit of the late join on the top of release 1.2, timed
# with the new partition's views
$(TOP_ECO3)/place/11_eco.odb: flow/eco_late_join_top.tcl flow/eco_edit.tcl $(TOP_ECO2)/final/osf_top.odb \
  $(addprefix $(QUAD_ECO3)/views/osf_quad_,slow.lib typical.lib fast.lib) $(ECO_LOGIC_DIR)/eco_late_join_top.v
	$(call eco_session,osf_top,$(TOP_ECO3)/place,$(TOP_ECO3)/final,11_eco,eco_late_join_top,\
	  ECO_START=$(TOP_ECO2)/final/osf_top.odb ECO_STAGE=11_eco ECO_LOGIC=$(ECO_LOGIC_DIR)/eco_late_join_top.v,$(QUAD_ECO3))

$(TOP_ECO3)/final/osf_top.odb $(TOP_ECO3)/final/osf_top.def $(TOP_ECO3)/final/osf_top.gds \
  $(TOP_ECO3)/final/osf_top.v $(TOP_ECO3)/final/osf_top.spef &: flow/final.tcl flow/gds.py $(TOP_ECO3)/place/11_eco.odb \
  $(QUAD_ECO3)/final/osf_quad.gds $(QUAD_ECO3)/views/osf_quad_slow.lib
	$(call eco_session,osf_top,$(TOP_ECO3)/place,$(TOP_ECO3)/final,12_final,final,,$(QUAD_ECO3))

$(TOP_ECO2)/final/osf_top.odb $(TOP_ECO2)/final/osf_top.def $(TOP_ECO2)/final/osf_top.gds \
  $(TOP_ECO2)/final/osf_top.v $(TOP_ECO2)/final/osf_top.spef &: flow/final.tcl flow/gds.py $(TOP_ECO2)/place/11_eco.odb \
  $(QUAD_ECO2)/final/osf_quad.gds $(QUAD_ECO2)/views/osf_quad_slow.lib
	$(call eco_session,osf_top,$(TOP_ECO2)/place,$(TOP_ECO2)/final,12_final,final,,$(QUAD_ECO2))

endif

# The project's own checks on a release's layouts, as a sub-make that reads
# that release's folders: make LEVEL=... eco-TARGET for release 1.1 and
# eco2-TARGET for release 1.2, for example eco2-clock_report. Every path that
# a check reads is given here, since a path that the calling make exported
# would name release 1.0's files.
# $(call release_keep,PARTITION_FOLDER,TOP_FOLDER)
release_keep = $(foreach file,$(addprefix $(1)/final/osf_quad.,odb def gds v spef) \
  $(addprefix $(2)/final/osf_top.,odb def gds v spef) $(1)/place/11_eco.odb $(2)/place/11_eco.odb,-o $(file))
# $(call release_settings,SOURCES,PARTITION_FOLDER,TOP_FOLDER,SUFFIX,HANDOFF)
release_settings = ECO_READ=1 REPORTS_SUFFIX=$(4) VIEWS_DIR=$(2)/views KEEP_LAYOUTS="$(call release_keep,$(2),$(3))" \
  FLAT_TOP=$(3)/final/osf_top FLAT_PARTITION=$(2)/final/osf_quad FLAT_DIR=$(3)/reports \
  RTL="$(patsubst rtl/%,$(1)/rtl/%,$(RTL))" POWER_PARTITION_DB=$(2)/final/osf_quad.odb \
  POWER_TOP_DB=$(3)/final/osf_top.odb ACTIVITY_DIR=$(1)/activity \
  SIM_FILES="$(patsubst rtl/%,$(1)/rtl/%,$(RTL)) $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.sv) \
    $(1)/model/osf_model_pkg.sv $(1)/tb/osf_tb.sv" \
  REPORTS_DIR=$(1)/reports POWER_BLOCK_DIR=$(1)/power_block SEEDS_DIR=$(1)/seeds
# $(call release_level_osf_quad,PARTITION_FOLDER,TOP_FOLDER,HANDOFF)
release_level_osf_quad = PLACE_DIR=$(1)/place FINAL_DIR=$(1)/final REPORT_DIR=$(1)/reports \
  REPORT_DB=$(1)/final/osf_quad.odb GATE_SIM_DIR=$(1)/sim READBACK_DIR=$(1)/readback \
  HANDOFF_DIR=$(BUILD_DIR)/handoff/$(3)/osf_quad FLOORPLAN_LOG=$(BUILD_DIR)/osf_quad/place/1_floorplan.log \
  POWER_DIR=$(1)/power
release_level_osf_top = PLACE_DIR=$(2)/place FINAL_DIR=$(2)/final REPORT_DIR=$(2)/reports \
  REPORT_DB=$(2)/final/osf_top.odb GATE_SIM_DIR=$(2)/sim READBACK_DIR=$(2)/readback \
  HANDOFF_DIR=$(BUILD_DIR)/handoff/$(3)/osf_top LEVEL_VIEWS=$(2)/views \
  FLOORPLAN_LOG=$(BUILD_DIR)/osf_top/place/1_floorplan.log POWER_DIR=$(2)/power GATE_PARTITION=$(1)/final/osf_quad.v

ECO_SIM_FILES = $(ECO_RTL) $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.sv) $(ECO_DIR)/model/osf_model_pkg.sv \
  $(ECO_DIR)/tb/osf_tb.sv
ECO2_SIM_FILES = $(ECO2_RTL) $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.sv) $(ECO2_DIR)/model/osf_model_pkg.sv \
  $(ECO2_DIR)/tb/osf_tb.sv

eco-%: $(ECO_STAMP)
	@$(MAKE) --no-print-directory $(call release_keep,$(QUAD_ECO),$(TOP_ECO)) \
	  $(call release_settings,$(ECO_DIR),$(QUAD_ECO),$(TOP_ECO),_eco) \
	  $(call release_level_$(LEVEL),$(QUAD_ECO),$(TOP_ECO),release_1.1) $*

eco2-%: $(ECO2_STAMP)
	@$(MAKE) --no-print-directory $(call release_keep,$(QUAD_ECO2),$(TOP_ECO2)) \
	  $(call release_settings,$(ECO2_DIR),$(QUAD_ECO2),$(TOP_ECO2),_eco2) \
	  $(call release_level_$(LEVEL),$(QUAD_ECO2),$(TOP_ECO2),release_1.2) $*

eco3-%: $(ECO3_STAMP)
	@$(MAKE) --no-print-directory $(call release_keep,$(QUAD_ECO3),$(TOP_ECO3)) \
	  $(call release_settings,$(ECO3_DIR),$(QUAD_ECO3),$(TOP_ECO3),_eco3) \
	  $(call release_level_$(LEVEL),$(QUAD_ECO3),$(TOP_ECO3),release_1.3) $*

# The top's own layout of an ECO release against the release before it, file
# for file. Sign-off's frozen check refuses a start equal to the final layout,
# so this stands in for its placement, pins and outline at the top.
ECO_TOP_BEFORE ?= $(TOP_RELEASED)
ECO_TOP_FINAL ?= $(TOP_ECO)/final

.PHONY: eco_top_unchanged eco2_top_unchanged eco_top_cases
eco_top_unchanged:
	@status=0; \
	for ext in def v spef; do \
	  if cmp -s $(ECO_TOP_BEFORE).$$ext $(ECO_TOP_FINAL)/osf_top.$$ext; then \
	    echo "PASS top_unchanged $$ext: $(ECO_TOP_FINAL)/osf_top.$$ext equals $(ECO_TOP_BEFORE).$$ext"; \
	  else \
	    echo "FAIL top_unchanged $$ext: $(ECO_TOP_FINAL)/osf_top.$$ext differs from $(ECO_TOP_BEFORE).$$ext or is missing"; \
	    status=1; \
	  fi; \
	done; exit $$status

eco2_top_unchanged:
	@$(MAKE) --no-print-directory ECO_TOP_BEFORE=$(TOP_ECO)/final/osf_top ECO_TOP_FINAL=$(TOP_ECO2)/final eco_top_unchanged

# a top whose files differ from the release before must be refused
eco_top_cases:
	@if $(MAKE) --no-print-directory ECO_TOP_FINAL=tests/cases/eco_top_changed eco_top_unchanged; then \
	  echo "tests/cases/eco_top_changed: not refused"; exit 1; \
	else \
	  echo "tests/cases/eco_top_changed: refused as expected"; \
	fi

# The bench over stimulus seeds with one release's RTL and another's (or the
# same) bench and model: make regression REGRESSION_RTL=1.2 REGRESSION_BENCH=1.3.
# Every run of the bench over seeds 1 to 20 unless SEED_TESTS or SEEDS say
# otherwise.
release_sources_1.0 = .
release_sources_1.1 = $(ECO_DIR)
release_sources_1.2 = $(ECO2_DIR)
release_sources_1.3 = $(ECO3_DIR)
release_sources_1.4 = $(ECO4_DIR)
release_sources_1.5 = $(ECO5_DIR)
release_sources_1.6 = $(ECO6_DIR)
release_stamp_1.0 =
release_stamp_1.1 = $(ECO_STAMP)
release_stamp_1.2 = $(ECO2_STAMP)
release_stamp_1.3 = $(ECO3_STAMP)
release_stamp_1.4 = $(ECO4_STAMP)
release_stamp_1.5 = $(ECO5_STAMP)
release_stamp_1.6 = $(ECO6_STAMP)
BENCH_RUNS = workload idle stall training l0_ssc eidle reset_core reset_rxq rearm cfg overflow deskew
REGRESSION_RTL ?= 1.6
REGRESSION_BENCH ?= $(REGRESSION_RTL)
REGRESSION_SEEDS ?= $(shell seq 1 20)
REGRESSION_TESTS ?= $(BENCH_RUNS)
REGRESSION_RTL_DIR = $(release_sources_$(REGRESSION_RTL))
REGRESSION_BENCH_DIR = $(release_sources_$(REGRESSION_BENCH))

.PHONY: regression
regression: $(release_stamp_$(REGRESSION_RTL)) $(release_stamp_$(REGRESSION_BENCH))
	@test -n "$(REGRESSION_RTL_DIR)" -a -n "$(REGRESSION_BENCH_DIR)" || \
	  { echo "FAIL regression: releases are 1.0 to 1.6"; exit 1; }
	@echo "regression: RTL of release $(REGRESSION_RTL), bench and model of release $(REGRESSION_BENCH)"
	@$(MAKE) --no-print-directory ECO_READ=1 SEEDS="$(REGRESSION_SEEDS)" SEED_TESTS="$(REGRESSION_TESTS)" \
	  SEEDS_DIR=$(BUILD_DIR)/regression/rtl_$(REGRESSION_RTL)_bench_$(REGRESSION_BENCH) \
	  SIM_FILES="$(patsubst rtl/%,$(REGRESSION_RTL_DIR)/rtl/%,$(RTL)) $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.sv) \
	    $(REGRESSION_BENCH_DIR)/model/osf_model_pkg.sv $(REGRESSION_BENCH_DIR)/tb/osf_tb.sv" seeds

# The eidle run's second JOIN sweep with the joining lanes 19 and 20 words
# behind the lanes in step, where the bench holds them 17 behind, on one
# release's sources (LATE_STOP_RELEASE). Their skip then ends at or past the
# write pointer, and on releases 1.0 to 1.3 a stop that the lane sees before its
# first read leaves its read pointer past the stop entry (DR-33); release 1.4
# passes it, and make signoff runs it.
LATE_STOP_DIR = $(BUILD_DIR)/late_stop
LATE_STOP_LAGS ?= 19 20
LATE_STOP_SEEDS ?= $(shell seq 1 20)
LATE_STOP_RELEASE ?= 1.6
LATE_STOP_SOURCES = $(release_sources_$(LATE_STOP_RELEASE))

.PHONY: late_stop_lag
late_stop_lag: $(release_stamp_$(LATE_STOP_RELEASE))
	@test -n "$(release_stamp_$(LATE_STOP_RELEASE))" || \
	  { echo "FAIL late_stop_lag: releases are 1.1 to 1.6"; exit 1; }
	@status=0; \
	for lag in $(LATE_STOP_LAGS); do \
	  dir=$(LATE_STOP_DIR)/release_$(LATE_STOP_RELEASE)/lag_$$lag; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(LATE_STOP_SOURCES)/rtl $(LATE_STOP_SOURCES)/tb $(LATE_STOP_SOURCES)/model $$dir/ && \
	  sed -i "s/localparam int LOCK_LAG = 17;/localparam int LOCK_LAG = $$lag;/" $$dir/tb/osf_tb.sv && \
	  grep -q "localparam int LOCK_LAG = $$lag;" $$dir/tb/osf_tb.sv || \
	    { echo "FAIL late_stop_lag: the bench has no LOCK_LAG of 17 to change"; exit 1; }; \
	  echo "late_stop_lag: release $(LATE_STOP_RELEASE), joining lanes $$lag words behind"; \
	  $(MAKE) --no-print-directory ECO_READ=1 SEEDS="$(LATE_STOP_SEEDS)" SEED_TESTS=eidle SEEDS_DIR=$$dir/seeds \
	    SIM_FILES="$(patsubst rtl/%,$$dir/rtl/%,$(RTL)) $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.sv) \
	      $$dir/model/osf_model_pkg.sv $$dir/tb/osf_tb.sv" seeds || status=1; \
	done; \
	exit $$status

# Where the stops of the eidle run's join phase fall against each joining
# lane's release: a copy of the patched RTL prints the read side's state
# changes, and the script counts the cycles from each release to the stop
# that the read side sees. It fails unless stops 0 to 3 cycles after a
# release are reached and the bench passes.
ECO_PROBE_DIR = $(ECO_DIR)/probe
ECO_PROBE_LOG ?= $(ECO_PROBE_DIR)/eidle.log

.PHONY: eco_release_probe eco_release_probe_report eco_release_probe_cases
eco_release_probe: $(ECO_STAMP)
	rm -rf $(ECO_PROBE_DIR)
	mkdir -p $(ECO_PROBE_DIR)
	cp -r $(ECO_DIR)/rtl $(ECO_PROBE_DIR)/
	python3 scripts/eco_release_probe.py instrument $(ECO_PROBE_DIR)/rtl/osf_elastic_read.sv
	$(MAKE) --no-print-directory ECO_READ=1 TEST=eidle \
	  SIM_FILES="$(patsubst $(ECO_DIR)/rtl/%,$(ECO_PROBE_DIR)/rtl/%,$(ECO_SIM_FILES))" sim > $(ECO_PROBE_LOG) 2>&1
	$(MAKE) --no-print-directory eco_release_probe_report

eco_release_probe_report:
	python3 scripts/eco_release_probe.py report $(ECO_PROBE_LOG)

# a run whose stops all come late after the release must be refused
eco_release_probe_cases:
	@if $(MAKE) --no-print-directory ECO_PROBE_LOG=tests/cases/eco_release_probe_late.log eco_release_probe_report; then \
	  echo "tests/cases/eco_release_probe_late.log: not refused"; exit 1; \
	else \
	  echo "tests/cases/eco_release_probe_late.log: refused as expected"; \
	fi

# equivalence of the ECO's routed partition with the patched RTL, as CI
# proves the placed partition against the released RTL
equivalence-eco: $(QUAD_ECO)/final/osf_quad.v $(QUAD_ECO)/synth/osf_quad.v
	$(call equivalence_routed,$(QUAD_ECO)/equivalence,$(QUAD_ECO)/final/osf_quad.v,$(ECO_RTL),$(QUAD_ECO)/synth/stages,proof_eco)

equivalence-eco3: $(QUAD_ECO3)/final/osf_quad.v $(QUAD_ECO3)/synth/osf_quad.v
	$(call equivalence_routed,$(QUAD_ECO3)/equivalence,$(QUAD_ECO3)/final/osf_quad.v,$(ECO3_RTL),$(QUAD_ECO3)/synth/stages,proof_eco3)

# the routed top of release 1.3, its partitions as boxes, against the patched
# RTL; it ends without an answer (exit 2), where release 1.2's top is proved
TOP_ECO3_HINTS ?= $(TOP_ECO3)/synth/stages
equivalence-eco3-top: $(TOP_ECO3)/final/osf_top.v $(TOP_ECO3)/synth/osf_top.v
	$(call equivalence_routed_top,$(TOP_ECO3)/equivalence,$(TOP_ECO3)/final/osf_top.v,$(ECO3_RTL),$(TOP_ECO3_HINTS),proof_eco3_top)

equivalence-eco2: $(QUAD_ECO2)/final/osf_quad.v $(QUAD_ECO2)/synth/osf_quad.v
	$(call equivalence_routed,$(QUAD_ECO2)/equivalence,$(QUAD_ECO2)/final/osf_quad.v,$(ECO2_RTL),$(QUAD_ECO2)/synth/stages,proof_eco2)

# Releases 1.4 to 1.6 are new layouts of both levels from release 1.0's
# sources with the patches of the releases up to them. Their flow is the one
# of release 1.0, run by a sub-make with a build folder of its own, so every
# stage and check of the flow takes the release's sources: make LEVEL=osf_top
# r16-final builds the partition and then the top, and make LEVEL=...
# r16-TARGET runs any target on the release's layouts.

# paths that this make exported for its own build folder stay out of the sub-make
RELEASE_UNEXPORT = VIEWS_DIR REPORT_DB FLOORPLAN_LOG FLAT_TOP FLAT_PARTITION POWER_DIR POWER_DB POWER_STAGE

# layout stages and the partition's own flow checks
RELEASE_BUILDS = final views synth-quad synth-top detail_place place cts route flow_check flow_check_cases check picture \
  routed_picture equivalence-placed

# $(call release_layout,PREFIX,RELEASE,SOURCES,PATCHES)
define release_layout
$(1)_BUILD = $$(BUILD_DIR)/release_$(2)
$(1)_QUAD = $$($(1)_BUILD)/osf_quad
$(1)_RTL = $$(patsubst rtl/%,$(3)/rtl/%,$$(RTL))
$(1)_SIM_FILES = $$($(1)_RTL) $$(wildcard rtl/models/*.v) $$(wildcard tb/cells/*.sv) $(3)/model/osf_model_pkg.sv \
  $(3)/tb/osf_tb.sv

# the own checks read the layouts as built, so that a check never starts a stage of the flow
$(1)_KEEP = $$(foreach level,osf_quad osf_top,$$(foreach file,$$(addprefix $$($(1)_BUILD)/$$(level)/final/$$(level).,odb def gds v spef) \
  $$($(1)_BUILD)/$$(level)/place/11_eco.odb,-o $$(file)))
$(1)_make = env $$(addprefix -u ,$$(RELEASE_UNEXPORT)) $$(MAKE) --no-print-directory BUILD_DIR=$$($(1)_BUILD) ECO_READ=1 \
  RTL="$$($(1)_RTL)" SIM_FILES="$$($(1)_SIM_FILES)" 'HANDOFF_DIR=$$(BUILD_DIR)/handoff/release_$(2)/$$$$(LEVEL)'

.PHONY: $(1)_sources handoff_$(2) equivalence-$(1) equivalence-$(1)-top
ifndef ECO_READ
$(1)_sources: $(3)/patched

$(3)/patched: $$(ECO_SOURCES) $(4)
	$$(call eco_copy,$(3),$(4))
endif

handoff_$(2):
	$$(MAKE) LEVEL=osf_quad $(1)-handoff_level
	$$(MAKE) LEVEL=osf_top $(1)-handoff_level

# the routed partition against the release's sources, as CI proves the placed one,
# and the routed top with its partitions as boxes
equivalence-$(1): $(3)/patched
	$$(call equivalence_routed,$$($(1)_QUAD)/equivalence,$$($(1)_QUAD)/final/osf_quad.v,$$($(1)_RTL),$$($(1)_QUAD)/synth/stages,proof_$(1))

equivalence-$(1)-top: $(3)/patched
	$$(call equivalence_routed_top,$$($(1)_BUILD)/osf_top/equivalence,$$($(1)_BUILD)/osf_top/final/osf_top.v,$$($(1)_RTL),\
	  $$($(1)_BUILD)/osf_top/synth/stages,proof_$(1)_top)

$$(addprefix $(1)-,$$(RELEASE_BUILDS)): $(1)-%: $(3)/patched
	@$$($(1)_make) $$*

# every other target on the layouts as they stand
$(1)-%: $(3)/patched
	@$$($(1)_make) KEEP_LAYOUTS="$$($(1)_KEEP)" $$($(1)_KEEP) $$*
endef

$(eval $(call release_layout,r14,1.4,$(ECO4_DIR),$(ECO4_PATCHES)))
$(eval $(call release_layout,r15,1.5,$(ECO5_DIR),$(ECO5_PATCHES)))
$(eval $(call release_layout,r16,1.6,$(ECO6_DIR),$(ECO6_PATCHES)))

eco4_sources: r14_sources
eco5_sources: r15_sources
eco6_sources: r16_sources
.PHONY: eco4_sources eco5_sources eco6_sources
