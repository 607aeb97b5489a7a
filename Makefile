# Suwon-DFU build

PROJECT_ROOT := $(CURDIR)
BUILD_DIR    ?= $(PROJECT_ROOT)/build/dfu
THREADS      ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     := openroad -threads $(THREADS) -no_init -no_splash -exit
export PROJECT_ROOT BUILD_DIR PLATFORM_DIR

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/dfu_pkg.sv $(filter-out rtl/dfu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(THREADS) \
  RTL_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/dfu/base
ORFS_REPORTS := $(BUILD_DIR)/orfs/reports/asap7/dfu/base

COMMON   := flow/common.tcl flow/settings/common.tcl constraints/dfu_func.sdc
SETTINGS := flow/settings

# Run a stage when the hash of its inputs differs from its stamp.
# Arguments: stage, database, input files, command.
define stage
	@mkdir -p $(BUILD_DIR)
	@hash=$$( (echo "$(1) $(RTL_FILES)"; cat $(3)) | sha256sum | cut -c1-32); \
	if [ -f $(BUILD_DIR)/$(2) ] && [ "$$(cat $(BUILD_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(BUILD_DIR)/$(1).hash; \
	  start=$$(date +%s); \
	  ( $(4) ) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/$(1).log; echo "$(1): failed, see $(BUILD_DIR)/$(1).log"; exit 1; }; \
	  echo $$hash > $(BUILD_DIR)/$(1).hash; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

ci:
	THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) scripts/ci.sh

.PHONY: ci synth floorplan pdn scan gpl stitch place reports ci-place check-place check-floorplan \
        check-floorplan-faults clean-dfu

synth:
	$(call stage,synth,1_synth.v,$(RTL_FILES) flow/config.mk constraints/dfu_func.sdc,\
	  rm -rf $(BUILD_DIR)/orfs && $(ORFS) synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt)

floorplan: synth
	$(call stage,floorplan,2_floorplan.odb,$(BUILD_DIR)/synth.hash $(COMMON) flow/floorplan.tcl $(SETTINGS)/floorplan.tcl,\
	  $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,3_pdn.odb,$(BUILD_DIR)/floorplan.hash $(COMMON) flow/pdn.tcl $(SETTINGS)/pdn.tcl,\
	  $(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,3_scan.odb,$(BUILD_DIR)/pdn.hash $(COMMON) flow/scan_swap.tcl,\
	  $(OPENROAD) flow/scan_swap.tcl)

gpl: scan
	$(call stage,gpl,4_gpl.odb,$(BUILD_DIR)/scan.hash $(COMMON) flow/global_place.tcl $(SETTINGS)/place.tcl,\
	  $(OPENROAD) flow/global_place.tcl)

stitch: gpl
	$(call stage,stitch,4_stitch.odb,$(BUILD_DIR)/gpl.hash $(COMMON) flow/scan_stitch.tcl $(SETTINGS)/place.tcl,\
	  $(OPENROAD) flow/scan_stitch.tcl)

place: stitch
	$(call stage,place,4_place.odb,$(BUILD_DIR)/stitch.hash $(COMMON) flow/place.tcl $(SETTINGS)/place.tcl,\
	  $(OPENROAD) flow/place.tcl)

reports: place
	$(call stage,reports,4_place_reports.txt,$(BUILD_DIR)/place.hash $(COMMON) flow/report_place.tcl,\
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_place.tcl && mkdir -p doc/img && \
	  klayout -b -rd source=$(BUILD_DIR)/4_place.png -rd target=doc/img/placed.png -r flow/shrink_image.py)

ci-place: stitch
	CHECK_DATABASE=4_stitch.odb $(OPENROAD) flow/check_place.tcl

check-place: place
	CHECK_DATABASE=4_place.odb CHECK_LEGAL=1 $(OPENROAD) flow/check_place.tcl

check-floorplan: place
	CHECK_DATABASE=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

FLOORPLAN_CHECKS := utilization aspect_ratio halos pin_sides macro_orientation scan_flops routing_layers \
                    m7_reservation

FAULT_BASE ?= 4_place.odb
export FAULT_BASE

check-floorplan-faults: place
	@mkdir -p $(BUILD_DIR)/faults
	@for check in $(FLOORPLAN_CHECKS); do \
	  case=$(BUILD_DIR)/faults/$$check; \
	  FAULT=$$check $(OPENROAD) tests/cases/floorplan/make_faults.tcl > $$case.make.log 2>&1 || \
	    { tail -n 5 $$case.make.log; echo "$$check: could not make the bad floorplan"; exit 1; }; \
	  if CHECK_DATABASE=$$case.odb $(OPENROAD) scripts/check_floorplan.tcl > $$case.log 2>&1; then \
	    echo "$$check: the check passed a bad floorplan"; exit 1; \
	  elif grep -q "^FAIL $$check " $$case.log; then \
	    echo "$$check: fails on its bad floorplan as expected"; \
	  else \
	    tail -n 5 $$case.log; echo "$$check: the check failed for another reason"; exit 1; \
	  fi; \
	done

clean-dfu:
	rm -rf $(BUILD_DIR)

# Clock tree to GDS

.PHONY: cts route eco leakage speed fill final signoff views

cts: place
	$(call stage,cts,5_cts.odb,$(BUILD_DIR)/place.hash $(COMMON) flow/cts.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/floorplan.tcl,\
	  $(OPENROAD) flow/cts.tcl)

route: cts
	$(call stage,route,6_route.odb,$(BUILD_DIR)/cts.hash $(COMMON) flow/reports.tcl flow/route.tcl $(SETTINGS)/route.tcl $(SETTINGS)/cts.tcl,\
	  $(OPENROAD) flow/route.tcl)

eco: route
	$(call stage,eco,6_eco.odb,$(BUILD_DIR)/route.hash $(COMMON) flow/reports.tcl flow/clock_network.tcl \
	  flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/eco_close.tcl flow/speed_step.tcl flow/clock_balance.tcl $(SETTINGS)/eco.tcl $(SETTINGS)/route.tcl \
	  $(SETTINGS)/leakage.tcl,\
	  $(OPENROAD) flow/eco.tcl && OPENROAD="$(OPENROAD)" flow/eco_route.sh)

leakage: eco
	$(call stage,leakage,6_leakage.odb,$(BUILD_DIR)/eco.hash $(COMMON) flow/reports.tcl flow/clock_network.tcl flow/speed_step.tcl flow/leakage.tcl $(SETTINGS)/leakage.tcl,\
	  $(OPENROAD) flow/leakage.tcl)

speed: leakage
	$(call stage,speed,6_speed.odb,$(BUILD_DIR)/leakage.hash $(COMMON) flow/reports.tcl flow/clock_network.tcl flow/speed_step.tcl flow/speed.tcl \
	  $(SETTINGS)/leakage.tcl,\
	  $(OPENROAD) flow/speed.tcl)

fill: speed
	$(call stage,fill,final.odb,$(BUILD_DIR)/speed.hash $(COMMON) flow/final.tcl,\
	  $(OPENROAD) flow/final.tcl)

# KLayout finds the LEFs in its .lyt relative to the DEF's folder, so the run-time copy is written
# for build/dfu. A GDS streamed without them loses its vias with only a warning.
KLAYOUT_DIR := $(BUILD_DIR)/klayout
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The register file has no layout, so its cell may stay empty.
final: fill
	$(call stage,final,final.gds,$(BUILD_DIR)/fill.hash $(PLATFORM_DIR)/KLayout/asap7.lyt,\
	  mkdir -p $(KLAYOUT_DIR) && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(KLAYOUT_DIR)/dfu.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR) && \
	  GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dfu -rd in_def=$(BUILD_DIR)/final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(BUILD_DIR)/final.tmp.gds \
	    -rd tech_file=$(KLAYOUT_DIR)/dfu.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	  mv $(BUILD_DIR)/final.tmp.gds $(BUILD_DIR)/final.gds)

# Run every check, then fail if any of them failed. SIGNOFF_ARGS passes options such as -j 12 --record.
SIGNOFF_ARGS ?=
# The closed database of the eco stage is timed first, before Vt recovery.
ECO_CHECKS := corners,parasitics,slack,electrical,clocks

signoff: final
	@failed=""; \
	signoff run signoff/dfu.toml -D database=6_eco.odb --only $(ECO_CHECKS) -j $(THREADS) --out build/signoff-eco || \
	  failed="$$failed signoff_eco"; \
	python3 scripts/compare_slack.py $(BUILD_DIR)/6_eco_worst.tsv build/signoff-eco/timing/func || \
	  failed="$$failed compare_slack_eco"; \
	signoff run signoff/dfu.toml $(SIGNOFF_ARGS) --out build/signoff-full || failed="$$failed signoff"; \
	python3 scripts/compare_slack.py $(BUILD_DIR)/6_speed_worst.tsv build/signoff-full/timing/func || \
	  failed="$$failed compare_slack"; \
	CHECK_DATABASE=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl || failed="$$failed check_floorplan"; \
	scripts/scan_shift_sim.sh $(BUILD_DIR)/final.v || failed="$$failed scan_shift_sim"; \
	scripts/reset_x_sim.sh $(BUILD_DIR)/final.v || failed="$$failed reset_x_sim"; \
	openroad -python -no_splash -exit scripts/vt_count.py $(BUILD_DIR)/final.odb || failed="$$failed vt_count"; \
	openroad -python -no_splash -exit scripts/check_m7_reservation.py $(BUILD_DIR)/final.odb || \
	  failed="$$failed check_m7_reservation"; \
	CHECK_DATABASE=$(BUILD_DIR)/final.odb HOLD_BUFFER_REPORT=$(BUILD_DIR)/hold_buffers.rpt \
	  $(OPENROAD) scripts/count_hold_buffers.tcl || failed="$$failed count_hold_buffers"; \
	CHECK_DATABASE=$(BUILD_DIR)/6_eco.odb CHECK_SPEF=build/signoff-eco/parasitics/SS.spef \
	  CROSSING_WORK=$(BUILD_DIR)/crossings_eco scripts/check_crossings.sh || failed="$$failed check_crossings_eco"; \
	CHECK_DATABASE=$(BUILD_DIR)/final.odb CHECK_SPEF=build/signoff-full/parasitics/SS.spef \
	  CROSSING_WORK=$(BUILD_DIR)/crossings_final scripts/check_crossings.sh || failed="$$failed check_crossings"; \
	scripts/own_check_faults.sh || failed="$$failed own_check_faults"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# One session a corner, so that each Liberty view has only its own corner's delays, and one
# session a mode for the hand-off SDC, which is read once and written as plain commands
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift

views: final
	@mkdir -p $(BUILD_DIR)/views
	cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/dfu.gds
	cp $(BUILD_DIR)/final.v $(BUILD_DIR)/views/dfu.v
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner corner"; \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/views/views_$$corner.log 2>&1 || \
	    { tail -n 30 $(BUILD_DIR)/views/views_$$corner.log; echo "views: $$corner failed"; exit 1; }; \
	  grep "^views: " $(BUILD_DIR)/views/views_$$corner.log; \
	done
	@for mode in $(VIEW_MODES); do \
	  echo "views: $$mode SDC"; \
	  VIEW_CORNER=slow VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/views/views_$$mode.log 2>&1 || \
	    { tail -n 30 $(BUILD_DIR)/views/views_$$mode.log; echo "views: $$mode SDC failed"; exit 1; }; \
	  CHECK_SDC=$(BUILD_DIR)/views/dfu_$$mode.sdc CHECK_MODE=$$mode $(OPENROAD) scripts/check_view_sdc.tcl \
	    > $(BUILD_DIR)/views/check_sdc_$$mode.log 2>&1 || \
	    { grep "^check_view_sdc: " $(BUILD_DIR)/views/check_sdc_$$mode.log | tail -n 30; \
	      echo "views: the $$mode SDC does not read on its own"; exit 1; }; \
	  grep "^check_view_sdc: " $(BUILD_DIR)/views/check_sdc_$$mode.log; \
	done
	@echo "views: integration figures at SS, TT and FF"
	@FIGURES_DATABASE=$(BUILD_DIR)/final.odb FIGURES_SPEF=$(BUILD_DIR)/views/dfu_slow.spef \
	  FIGURES_REPORT=$(BUILD_DIR)/views/integration_figures.rpt BUILD_DIR=$(BUILD_DIR)/views/figures \
	  $(OPENROAD) scripts/integration_figures.tcl > $(BUILD_DIR)/views/integration_figures.log 2>&1 || \
	  { tail -n 5 $(BUILD_DIR)/views/integration_figures.log; echo "views: the integration figures failed"; exit 1; }
	@cat $(BUILD_DIR)/views/integration_figures.rpt
	@mkdir -p $(BUILD_DIR)/views/faults
	@if CHECK_SDC=$(PROJECT_ROOT)/constraints/dfu_func.sdc CHECK_MODE=func $(OPENROAD) scripts/check_view_sdc.tcl \
	    > $(BUILD_DIR)/views/faults/check_sdc.log 2>&1; then \
	  echo "views: the SDC check passed the repository's SDC, which sources the sign-off's Tcl"; exit 1; \
	elif [ $$? -eq 1 ]; then echo "views: the SDC check fails on the repository's SDC as expected"; \
	else tail -5 $(BUILD_DIR)/views/faults/check_sdc.log; echo "views: the SDC fault run could not run"; exit 1; fi
	openroad -python -no_splash -exit scripts/check_m7_reservation.py --lef $(BUILD_DIR)/views/dfu.lef \
	  --report $(BUILD_DIR)/views/m7_reservation.rpt $(BUILD_DIR)/final.odb
	@if openroad -python -no_splash -exit scripts/check_m7_reservation.py --fault --lef $(BUILD_DIR)/views/dfu.lef \
	    --report $(BUILD_DIR)/views/faults/m7_reservation.rpt $(BUILD_DIR)/final.odb \
	    > $(BUILD_DIR)/views/m7_reservation_fault.log 2>&1; then \
	  echo "views: the M7 check passed an abstract with an obstruction on a reserved track"; exit 1; \
	elif [ $$? -eq 1 ]; then echo "views: the M7 check fails on its bad abstract as expected"; \
	else tail -5 $(BUILD_DIR)/views/m7_reservation_fault.log; echo "views: the M7 fault run could not run"; exit 1; fi
	openroad -python -no_splash -exit scripts/vt_count.py --report $(BUILD_DIR)/views/vt_count.rpt \
	  $(BUILD_DIR)/final.odb
	@if openroad -python -no_splash -exit scripts/vt_count.py --fault --report $(BUILD_DIR)/views/faults/vt_count.rpt \
	    $(BUILD_DIR)/final.odb > $(BUILD_DIR)/views/faults/vt_count.log 2>&1; then \
	  echo "views: the Vt count passed a design with every RVT cell swapped to SLVT"; exit 1; \
	elif [ $$? -eq 1 ]; then echo "views: the Vt count fails on its bad design as expected"; \
	else tail -5 $(BUILD_DIR)/views/faults/vt_count.log; echo "views: the Vt fault run could not run"; exit 1; fi
	@ls -l $(BUILD_DIR)/views
