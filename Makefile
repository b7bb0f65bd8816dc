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
	handoff handoff_1.0 handoff_1.1 handoff_level handoff_sdc picture routed_picture check \
	flow_check flow_check_cases \
	clock_report hold_report vt_report flat_timing report_cases liberty_readback readback_cases \
	check_cases osf_quad osf_top power_report power_cases power_breakdown_cases scan_sim xprop_sim scan_sim_timed clean ci signoff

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

handoff: handoff_1.0 handoff_1.1

handoff_1.0:
	$(MAKE) LEVEL=osf_quad handoff_level
	$(MAKE) LEVEL=osf_top handoff_level

# release 1.1 from the ECO's layouts, into build/handoff/release_1.1
handoff_1.1:
	$(MAKE) LEVEL=osf_quad eco-handoff_level
	$(MAKE) LEVEL=osf_top eco-handoff_level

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
RESULT_LINES = grep -E "^(PASS|FAIL|Error|hold )"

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
# REPORTS_SUFFIX=_eco reads the 1.1 layouts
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
	  $(MAKE) --no-print-directory LEVEL=$$level REPORT_CORNERS="$(REPORT_CORNERS)" \
	    REPORT_DB=$(BUILD_DIR)/$${level}$(REPORTS_SUFFIX)/final/$$level.odb hold_report \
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

ifeq ($(LEVEL),osf_top)
GATE_NETLIST = $(if $(wildcard $(FINAL_DIR)/osf_top.v),$(FINAL_DIR)/osf_top.v,$(PLACE_DIR)/8_detail_place.v)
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

# every level from the checkout to GDS, its sign-off and the project's own checks
signoff:
	bash scripts/signoff.sh

# Release 1.1: a functional ECO of the released partition. The patches in eco/
# apply to copies of the RTL, the bench and its model under $(ECO_DIR), and
# the layout starts from the released partition's final database as make
# builds it. The top keeps its own layout and takes the new partition.
ECO_DIR = $(BUILD_DIR)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_STAMP = $(ECO_DIR)/patched
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
QUAD_ECO = $(BUILD_DIR)/osf_quad_eco
TOP_ECO = $(BUILD_DIR)/osf_top_eco
QUAD_RELEASED = $(BUILD_DIR)/osf_quad/final/osf_quad
TOP_RELEASED = $(BUILD_DIR)/osf_top/final/osf_top

# a layout session on the ECO's folders: $(call eco_session,LEVEL,PLACE,FINAL,STAGE,SCRIPT,SETTINGS)
eco_session = mkdir -p $(2) && env DESIGN_NAME=$(1) FLOW_CONFIG=flow/config/$(1).tcl SDC_FILE=sdc/$(1).sdc \
	PLACE_DIR=$(2) FINAL_DIR=$(3) VIEWS_DIR=$(QUAD_ECO)/views LEVEL_VIEWS=$(QUAD_ECO)/views $(6) \
	/usr/bin/time -f "$(4): %e s, %M kB" -o $(2)/$(4).time \
	taskset -c $(CPUS) $(PNR) -exit -no_splash -threads $(THREADS) -log $(2)/$(4).log flow/$(5).tcl > /dev/null && \
	cat $(2)/$(4).time

.PHONY: eco eco_sources eco_synth eco_quad eco_views eco_top equivalence-eco

# a sub-make that reads the 1.1 layouts (ECO_READ) builds none of them
ifndef ECO_READ

eco: eco_quad eco_views eco_top

eco_sources: $(ECO_STAMP)

$(ECO_STAMP): $(RTL) $(wildcard rtl/models/*.v) tb/osf_tb.sv model/osf_model_pkg.sv $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model
	mkdir -p $(ECO_DIR)
	cp -r rtl tb model $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) -i $(CURDIR)/$$patch || exit 1; done
	touch $@

# the patched RTL synthesized as the release was, for the equivalence of the ECO
eco_synth: $(QUAD_ECO)/synth/osf_quad.v

$(QUAD_ECO)/synth/osf_quad.v: $(ECO_STAMP) sdc/osf_quad.sdc tools/synth.tcl
	$(MAKE) ECO_READ=1 RTL="$(ECO_RTL)" QUAD_SYNTH=$(QUAD_ECO)/synth $@

# the partition's edit on its released database, then its final files
eco_quad: $(QUAD_ECO)/final/osf_quad.odb

$(QUAD_ECO)/place/11_eco.odb: flow/eco_join.tcl $(QUAD_RELEASED).odb
	$(call eco_session,osf_quad,$(QUAD_ECO)/place,$(QUAD_ECO)/final,11_eco,eco_join,ECO_START=$(QUAD_RELEASED).odb)

$(QUAD_ECO)/final/osf_quad.odb $(QUAD_ECO)/final/osf_quad.def $(QUAD_ECO)/final/osf_quad.gds \
  $(QUAD_ECO)/final/osf_quad.v $(QUAD_ECO)/final/osf_quad.spef &: flow/final.tcl flow/gds.py $(QUAD_ECO)/place/11_eco.odb
	$(call eco_session,osf_quad,$(QUAD_ECO)/place,$(QUAD_ECO)/final,12_final,final)

# the partition's timing views and abstract, each corner in a session of its own
eco_views: $(QUAD_ECO)/views/osf_quad_slow.lib $(QUAD_ECO)/views/osf_quad_typical.lib $(QUAD_ECO)/views/osf_quad_fast.lib

$(QUAD_ECO)/views/osf_quad.views.sdc: sdc/osf_quad.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(QUAD_ECO)/views/osf_quad_slow.lib $(QUAD_ECO)/views/osf_quad.lef &: flow/views.tcl $(QUAD_ECO)/final/osf_quad.odb \
  $(QUAD_ECO)/views/osf_quad.views.sdc
	$(call eco_session,osf_quad,$(QUAD_ECO)/place,$(QUAD_ECO)/final,views_SS,views,CORNER=SS SDC_USE=signoff SDC_FILE=$(QUAD_ECO)/views/osf_quad.views.sdc)

$(QUAD_ECO)/views/osf_quad_typical.lib: flow/views.tcl $(QUAD_ECO)/final/osf_quad.odb $(QUAD_ECO)/views/osf_quad.views.sdc
	$(call eco_session,osf_quad,$(QUAD_ECO)/place,$(QUAD_ECO)/final,views_TT,views,CORNER=TT SDC_USE=signoff SDC_FILE=$(QUAD_ECO)/views/osf_quad.views.sdc)

$(QUAD_ECO)/views/osf_quad_fast.lib: flow/views.tcl $(QUAD_ECO)/final/osf_quad.odb $(QUAD_ECO)/views/osf_quad.views.sdc
	$(call eco_session,osf_quad,$(QUAD_ECO)/place,$(QUAD_ECO)/final,views_FF,views,CORNER=FF SDC_USE=signoff SDC_FILE=$(QUAD_ECO)/views/osf_quad.views.sdc)

# The top's released database, unchanged, written again with the new
# partition's views and layout merged into its GDS.
eco_top: $(TOP_ECO)/final/osf_top.odb

$(TOP_ECO)/place/11_eco.odb: $(TOP_RELEASED).odb
	@mkdir -p $(@D)
	cp $< $@

$(TOP_ECO)/final/osf_top.odb $(TOP_ECO)/final/osf_top.def $(TOP_ECO)/final/osf_top.gds \
  $(TOP_ECO)/final/osf_top.v $(TOP_ECO)/final/osf_top.spef &: flow/final.tcl flow/gds.py $(TOP_ECO)/place/11_eco.odb \
  $(QUAD_ECO)/final/osf_quad.gds $(QUAD_ECO)/views/osf_quad_slow.lib
	$(call eco_session,osf_top,$(TOP_ECO)/place,$(TOP_ECO)/final,12_final,final)

endif

# The project's own checks on the 1.1 layouts, as a sub-make that reads the
# ECO's folders: make LEVEL=... eco-TARGET, for example eco-clock_report.
ECO_KEEP = $(foreach file,$(addprefix $(QUAD_ECO)/final/osf_quad.,odb def gds v spef) \
  $(addprefix $(TOP_ECO)/final/osf_top.,odb def gds v spef) $(QUAD_ECO)/place/11_eco.odb $(TOP_ECO)/place/11_eco.odb,-o $(file))
ECO_SIM_FILES = $(ECO_RTL) $(wildcard rtl/models/*.v) $(wildcard tb/cells/*.sv) $(ECO_DIR)/model/osf_model_pkg.sv \
  $(ECO_DIR)/tb/osf_tb.sv
ECO_SETTINGS = ECO_READ=1 REPORTS_SUFFIX=_eco VIEWS_DIR=$(QUAD_ECO)/views KEEP_LAYOUTS="$(ECO_KEEP)" \
  FLAT_TOP=$(TOP_ECO)/final/osf_top FLAT_PARTITION=$(QUAD_ECO)/final/osf_quad FLAT_DIR=$(TOP_ECO)/reports \
  RTL="$(ECO_RTL)" POWER_PARTITION_DB=$(QUAD_ECO)/final/osf_quad.odb \
  POWER_TOP_DB=$(TOP_ECO)/final/osf_top.odb ACTIVITY_DIR=$(ECO_DIR)/activity SIM_FILES="$(ECO_SIM_FILES)" \
  REPORTS_DIR=$(ECO_DIR)/reports POWER_BLOCK_DIR=$(ECO_DIR)/power_block
ECO_LEVEL_osf_quad = PLACE_DIR=$(QUAD_ECO)/place FINAL_DIR=$(QUAD_ECO)/final REPORT_DIR=$(QUAD_ECO)/reports \
  GATE_SIM_DIR=$(QUAD_ECO)/sim READBACK_DIR=$(QUAD_ECO)/readback HANDOFF_DIR=$(BUILD_DIR)/handoff/release_1.1/osf_quad \
  FLOORPLAN_LOG=$(BUILD_DIR)/osf_quad/place/1_floorplan.log POWER_DIR=$(QUAD_ECO)/power
ECO_LEVEL_osf_top = PLACE_DIR=$(TOP_ECO)/place FINAL_DIR=$(TOP_ECO)/final REPORT_DIR=$(TOP_ECO)/reports \
  GATE_SIM_DIR=$(TOP_ECO)/sim READBACK_DIR=$(TOP_ECO)/readback HANDOFF_DIR=$(BUILD_DIR)/handoff/release_1.1/osf_top \
  LEVEL_VIEWS=$(TOP_ECO)/views FLOORPLAN_LOG=$(BUILD_DIR)/osf_top/place/1_floorplan.log POWER_DIR=$(TOP_ECO)/power \
  GATE_PARTITION=$(QUAD_ECO)/final/osf_quad.v

eco-%: $(ECO_STAMP)
	@$(MAKE) --no-print-directory $(ECO_KEEP) $(ECO_SETTINGS) $(ECO_LEVEL_$(LEVEL)) $*

# The top's own layout of release 1.1 against release 1.0's, file for file.
# Sign-off's frozen check refuses a start equal to the final layout, so this
# stands in for its placement, pins and outline at the top.
ECO_TOP_FINAL ?= $(TOP_ECO)/final

.PHONY: eco_top_unchanged eco_top_cases
eco_top_unchanged:
	@status=0; \
	for ext in def v spef; do \
	  if cmp -s $(TOP_RELEASED).$$ext $(ECO_TOP_FINAL)/osf_top.$$ext; then \
	    echo "PASS top_unchanged $$ext: $(ECO_TOP_FINAL)/osf_top.$$ext equals $(TOP_RELEASED).$$ext"; \
	  else \
	    echo "FAIL top_unchanged $$ext: $(ECO_TOP_FINAL)/osf_top.$$ext differs from $(TOP_RELEASED).$$ext or is missing"; \
	    status=1; \
	  fi; \
	done; exit $$status

# a top whose files differ from release 1.0's must be refused
eco_top_cases:
	@if $(MAKE) --no-print-directory ECO_TOP_FINAL=tests/cases/eco_top_changed eco_top_unchanged; then \
	  echo "tests/cases/eco_top_changed: not refused"; exit 1; \
	else \
	  echo "tests/cases/eco_top_changed: refused as expected"; \
	fi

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
	$(call equivalence_routed,$(QUAD_ECO)/equivalence,$(QUAD_ECO)/final/osf_quad.v,$(ECO_RTL),$(QUAD_ECO)/synth/stages,eqcheck_eco)
