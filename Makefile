# rvc_slice implementation flow

NUM_CORES ?= 4
export NUM_CORES
export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_KIT := $(CURDIR)/build/kit
export FLOW_OUT ?= $(CURDIR)/build/flow
export FLOW_SDC ?= $(CURDIR)/constraints/func.sdc
export FLOW_NETLIST ?= $(FLOW_OUT)/1_synth.v
export TMPDIR := /tmp

STAGE := $(CURDIR)/flow/stage.sh
SHARED_STAGE := FLOW_OUT=$(CURDIR)/build/synth $(STAGE)
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
COMMON := flow/setup.tcl flow/layer_rc.tcl $(FLOW_KIT)/cells.tcl $(FLOW_SDC)
RTL = design.json $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SRAM_VIEWS := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/*/sky130_sram_2kbyte_1rw1r_32x512_8*)

.PHONY: all test signoff kit synth synth-depths floorplan power-sources global place cts grt route eco final gds views clock-report extract-corr layer-rc-fit correlation stage-margins ci-flow image image-final congestion clean-flow

all: place image

# Kit set-up
kit:
	@$(SHARED_STAGE) kit $(FLOW_KIT)/cells.tcl flow/kit.py $(FLOW_HOME)/platforms/sky130hd/config.mk $(SRAM_VIEWS) -- \
		$(PYTHON_EXE) flow/kit.py $(FLOW_KIT)

# Synthesis in ORFS, one folder for each write-buffer depth tried
SYNTH_WORK = $(CURDIR)/build/synth/$(if $(WBUF_DEPTH),wbuf$(WBUF_DEPTH),rtl)
SYNTH_RESULT = $(SYNTH_WORK)/results/sky130hd/rvc_slice/base/1_2_yosys.v

synth: kit
	@$(SHARED_STAGE) synth$(WBUF_DEPTH) $(SYNTH_RESULT) $(RTL) flow/config.mk flow/synth.sh flow/synth_report.tcl $(FLOW_KIT)/cells.tcl $(FLOW_SDC) -- \
		flow/synth.sh $(SYNTH_WORK) $(WBUF_DEPTH)
	@if [ -z "$(WBUF_DEPTH)" ]; then mkdir -p $(FLOW_OUT) && cmp -s $(SYNTH_RESULT) $(FLOW_OUT)/1_synth.v || cp $(SYNTH_RESULT) $(FLOW_OUT)/1_synth.v; fi

synth-depths:
	$(MAKE) synth WBUF_DEPTH=16 & $(MAKE) synth WBUF_DEPTH=32 & $(MAKE) synth WBUF_DEPTH=48 & wait
	@for depth in 16 32 48; do echo "WBUF_DEPTH $$depth"; cat build/synth/wbuf$$depth/synth_report.txt; done

# Floorplan: outline, macros, pins, taps and grid, scan flops
floorplan: $(if $(filter $(FLOW_OUT)/1_synth.v,$(FLOW_NETLIST)),synth,kit)
	@$(STAGE) 2_1_floorplan $(FLOW_OUT)/2_1_floorplan.odb flow/floorplan.tcl $(COMMON) $(FLOW_NETLIST) -- $(OPENROAD) flow/floorplan.tcl
	@$(STAGE) 2_2_macros $(FLOW_OUT)/2_2_macros.odb flow/macros.tcl $(COMMON) $(FLOW_OUT)/2_1_floorplan.odb -- $(OPENROAD) flow/macros.tcl
	@$(STAGE) 2_3_pins $(FLOW_OUT)/2_3_pins.odb flow/pins.tcl $(COMMON) $(FLOW_OUT)/2_2_macros.odb -- $(OPENROAD) flow/pins.tcl
	@$(STAGE) 2_4_grid $(FLOW_OUT)/2_4_grid.odb flow/grid.tcl $(COMMON) $(FLOW_OUT)/2_3_pins.odb -- $(OPENROAD) flow/grid.tcl
	@$(STAGE) 2_floorplan $(FLOW_OUT)/2_floorplan.odb flow/scan_replace.tcl $(COMMON) $(FLOW_NETLIST) $(FLOW_OUT)/2_4_grid.odb -- $(OPENROAD) flow/scan_replace.tcl

# Feed points for the static drop check, at the met5 strap ends on the
# outline. No later stage changes the grid, so the grid stage's database serves.
power-sources: floorplan
	@$(STAGE) power_sources signoff/rvc_slice.power.toml flow/power_sources.tcl $(FLOW_OUT)/2_4_grid.odb -- \
		env POWER_ODB=$(FLOW_OUT)/2_4_grid.odb POWER_TOML=signoff/rvc_slice.power.toml $(OPENROAD) flow/power_sources.tcl

# Global placement and scan chains
global: floorplan
	@$(STAGE) 3_1_global $(FLOW_OUT)/3_1_global.odb flow/place.tcl $(COMMON) $(FLOW_OUT)/2_floorplan.odb -- $(OPENROAD) flow/place.tcl
	@$(STAGE) 3_2_scan $(FLOW_OUT)/3_2_scan.odb flow/scan_stitch.tcl $(COMMON) $(FLOW_OUT)/3_1_global.odb -- $(OPENROAD) flow/scan_stitch.tcl

# Through detailed placement
place: global
	@$(STAGE) 3_place $(FLOW_OUT)/3_place.odb flow/detail.tcl $(COMMON) $(FLOW_OUT)/3_2_scan.odb -- $(OPENROAD) flow/detail.tcl

# Clock trees, then timing repair against the built trees
cts: place
	@$(STAGE) 4_1_tree $(FLOW_OUT)/4_1_tree.odb flow/clock_tree.tcl $(COMMON) $(FLOW_OUT)/3_place.odb -- $(OPENROAD) flow/clock_tree.tcl
	@$(STAGE) 4_cts $(FLOW_OUT)/4_cts.odb flow/cts.tcl flow/figures.tcl $(COMMON) $(FLOW_OUT)/4_1_tree.odb -- $(OPENROAD) flow/cts.tcl

# Routing stages run on four threads whatever NUM_CORES says, so that a
# rebuild repeats the same routes
ROUTE_STAGE := NUM_CORES=4 $(STAGE)
ROUTE_OPENROAD := openroad -no_init -threads 4 -exit
# One SRAM read-data net of the release run took a global route far along the
# macro edge, and repair buffered it, which leaves its merge path about 0.5 ns
# short (an estimate on the typical-only model); the ECO repairs against the
# extracted wires
ROUTE_WNS_FLOOR ?= -0.6
ROUTE_OVERFLOW_LIMIT ?= 0

# Global routing with repair against its parasitics
grt: cts
	@$(ROUTE_STAGE) 5_1_grt $(FLOW_OUT)/5_1_grt.odb flow/grt.tcl flow/figures.tcl $(COMMON) $(FLOW_OUT)/4_cts.odb -- $(ROUTE_OPENROAD) flow/grt.tcl

# Decap and detailed routing, from a global route within ROUTE_WNS_FLOOR of
# timing and ROUTE_OVERFLOW_LIMIT of overflow. The detailed router runs on
# eight threads and repeats its routes from the same database: the route
# stage of the release run of 4acb0af, run again on its global-route
# database, wrote a byte-identical database.
route: grt
	@NUM_CORES=8 $(STAGE) 5_2_route $(FLOW_OUT)/5_2_route.odb flow/route.tcl flow/figures.tcl $(COMMON) $(FLOW_OUT)/5_1_grt.odb -- \
		env ROUTE_WNS_FLOOR=$(ROUTE_WNS_FLOOR) ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) openroad -no_init -threads 8 -exit flow/route.tcl

# Timing ECO on the routed block against extracted parasitics
eco: route
	@$(ROUTE_STAGE) 5_3_eco $(FLOW_OUT)/5_3_eco.odb flow/eco.tcl flow/extraction.tcl flow/figures.tcl $(COMMON) constraints/shift.sdc $(FLOW_OUT)/5_2_route.odb -- $(ROUTE_OPENROAD) flow/eco.tcl

# Filler cells, final database, DEF, netlists and parasitics
final: eco
	@$(ROUTE_STAGE) 6_final $(FLOW_OUT)/6_final.odb flow/final.tcl flow/figures.tcl flow/extraction.tcl $(COMMON) $(FLOW_OUT)/5_3_eco.odb -- $(ROUTE_OPENROAD) flow/final.tcl

# GDS streamed by KLayout from the final DEF, the kit's cells and the SRAM
gds: final
	@$(STAGE) gds $(FLOW_OUT)/6_final.gds flow/gds.sh $(FLOW_OUT)/6_final.def $(FLOW_KIT)/sky130hd.lyt $(FLOW_KIT)/gds/sky130_fd_sc_hd.gds $(FLOW_KIT)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.gds -- flow/gds.sh

# Hand-off views in $(FLOW_OUT)/views: the final stage's GDS, netlists and
# slow and fast parasitics under their hand-off names, the L-shaped abstract
# LEF, typical parasitics, a Liberty model for each corner (each in a session
# of its own) and the constraints of each mode. Then each view is read back:
# LEF and Liberty by OpenROAD in a small top, netlist, parasitics and
# constraints by OpenSTA for each mode and corner.
VIEWS := $(FLOW_OUT)/views
VIEW_SOURCES := flow/views.tcl flow/extraction.tcl $(FLOW_KIT)/cells.tcl $(FLOW_OUT)/6_final.odb
views: gds
	@mkdir -p $(VIEWS)
	@ln -fL $(FLOW_OUT)/6_final.gds $(VIEWS)/rvc_slice.gds
	@ln -fL $(FLOW_OUT)/6_final.v $(VIEWS)/rvc_slice.v
	@ln -fL $(FLOW_OUT)/6_final_power.v $(VIEWS)/rvc_slice_power.v
	@ln -fL $(FLOW_OUT)/6_final.spef $(VIEWS)/rvc_slice_slow.spef
	@ln -fL $(FLOW_OUT)/6_final_fast.spef $(VIEWS)/rvc_slice_fast.spef
	@$(ROUTE_STAGE) views_lef $(VIEWS)/rvc_slice.lef $(VIEW_SOURCES) $(FLOW_KIT)/lef/sky130_fd_sc_hd_merged.lef -- \
		env VIEW=lef $(ROUTE_OPENROAD) flow/views.tcl
	@for corner in typical slow fast; do \
		$(ROUTE_STAGE) views_$$corner $(VIEWS)/rvc_slice_$$corner.lib $(VIEW_SOURCES) $(FLOW_SDC) $(FLOW_OUT)/6_final.spef $(FLOW_OUT)/6_final_fast.spef -- \
			env VIEW=$$corner $(ROUTE_OPENROAD) flow/views.tcl || exit 1; \
	done
	@for mode in func shift; do \
		$(ROUTE_STAGE) views_$$mode $(VIEWS)/rvc_slice_$$mode.sdc $(VIEW_SOURCES) constraints/$$mode.sdc $(VIEWS)/rvc_slice_slow.spef $(VIEWS)/rvc_slice_typical.spef $(VIEWS)/rvc_slice_fast.spef -- \
			env VIEW=$$mode $(ROUTE_OPENROAD) flow/views.tcl || exit 1; \
	done
	@$(ROUTE_STAGE) views_readback $(FLOW_OUT)/reports/views_readback.txt checks/views_readback.tcl $(FLOW_KIT)/cells.tcl $(VIEWS)/rvc_slice.lef $(VIEWS)/rvc_slice_slow.lib $(VIEWS)/rvc_slice_typical.lib $(VIEWS)/rvc_slice_fast.lib -- \
		env VIEWS=$(VIEWS) VIEWS_REPORT=$(FLOW_OUT)/reports/views_readback.txt $(ROUTE_OPENROAD) checks/views_readback.tcl
	@for mode in func shift; do for corner in slow typical fast; do \
		$(STAGE) views_timing_$${mode}_$$corner $(FLOW_OUT)/reports/views_timing_$${mode}_$$corner.txt checks/views_timing.tcl $(FLOW_KIT)/cells.tcl \
			$(VIEWS)/rvc_slice.v $(VIEWS)/rvc_slice_power.v $(VIEWS)/rvc_slice_$$mode.sdc $(VIEWS)/rvc_slice_$$corner.spef -- \
			env VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_REPORT=$(FLOW_OUT)/reports/views_timing_$${mode}_$$corner.txt \
			sta -no_init -exit checks/views_timing.tcl || exit 1; \
	done; done

# Skew and insertion delay of a stage's trees at every corner
CLOCK_STAGE ?= 6_final
# Every corner is reported, and the target fails after the last one if any failed
clock-report:
	@status=0; for corner in slow typical fast; do \
		CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(STAGE) clock_$(CLOCK_STAGE)_$$corner $(FLOW_OUT)/reports/clock_$(CLOCK_STAGE)_$$corner.txt \
			flow/clock_report.tcl flow/layer_rc.tcl $(FLOW_KIT)/cells.tcl $(FLOW_SDC) $(FLOW_OUT)/$(CLOCK_STAGE).odb \
			$(wildcard $(FLOW_OUT)/$(CLOCK_STAGE).spef $(FLOW_OUT)/$(CLOCK_STAGE)_fast.spef) -- \
			env CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl || status=1; \
	done; exit $$status

# CI: through global placement, failing on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies
ci-flow: global
	@$(STAGE) ci_checks $(FLOW_OUT)/reports/ci_checks.txt flow/checks.tcl $(COMMON) $(FLOW_OUT)/3_2_scan.odb -- $(OPENROAD) flow/checks.tcl

# Layout pictures of the placed and the final block, drawn without a display
image: place
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-openroad $(STAGE) image $(FLOW_OUT)/3_place.png flow/image.tcl $(FLOW_OUT)/3_place.odb -- $(OPENROAD) flow/image.tcl

image-final: final
	@QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-openroad $(STAGE) image_final $(FLOW_OUT)/6_final.png flow/image.tcl $(FLOW_OUT)/6_final.odb -- \
		env IMAGE_STAGE=6_final $(OPENROAD) flow/image.tcl

clean-flow:
	rm -rf $(FLOW_OUT)/2_* $(FLOW_OUT)/3_* $(FLOW_OUT)/4_* $(FLOW_OUT)/5_* $(FLOW_OUT)/6_* $(FLOW_OUT)/stamps

# Global routing of the placed block, to judge congestion
congestion: place
	@$(STAGE) congestion $(FLOW_OUT)/reports/route_probe_wns.txt flow/congestion.tcl $(COMMON) $(FLOW_OUT)/3_place.odb -- $(OPENROAD) flow/congestion.tcl

# Landing checks: function, flow through global placement, early sign-off, floorplan targets
test:
	checks/landing.sh

# Extraction of the final database with the kit's calibre rules, max for slow and min for fast
CORR_OUT := $(CURDIR)/build/corr
CORR_OPENROAD := openroad -no_init -threads 4 -exit
extract-corr: final
	@mkdir -p $(CORR_OUT)
	@for corner in slow fast; do \
		$(STAGE) extract_$$corner $(CORR_OUT)/6_final_$$corner.spef checks/correlation_extract.tcl flow/extraction.tcl $(FLOW_OUT)/6_final.odb -- \
			env CORR_ODB=$(FLOW_OUT)/6_final.odb CORR_CORNER=$$corner CORR_SPEF=$(CORR_OUT)/6_final_$$corner.spef \
			$(CORR_OPENROAD) checks/correlation_extract.tcl || exit 1; \
	done

# Layer RC fit over all nets, then the slow corner's resistance calibrated on
# the worst setup paths. It rewrites flow/layer_rc.tcl, an input of every
# stage, so run it between full runs. LAYER_RC_BASE names another set fitted
# over all nets to calibrate in place of a new fit, WIRE_FACTOR holds the
# placement factor, FIT_SOURCE names the run in the header and
# LAYER_RC_BASE_SOURCE the run of LAYER_RC_BASE. HORIZONTAL_LAYER gives
# horizontal signal wires that layer's resistance at the slow corner, as the
# trials of fdfe941 and 028a8a5 ran with met3. The committed file calibrates
# the first full pass's set (git show 33f34f6:flow/layer_rc.tcl) with
# WIRE_FACTOR=1.4434 on the release run of a19a80f, with FIT_SOURCE and
# LAYER_RC_BASE_SOURCE as its first lines give them.
LAYER_RC_ALL_NETS := $(CORR_OUT)/layer_rc_all_nets.tcl
layer-rc-fit: extract-corr
	$(if $(LAYER_RC_BASE),,env FIT_ODB=$(FLOW_OUT)/6_final.odb FIT_SPEF_SLOW=$(CORR_OUT)/6_final_slow.spef \
		FIT_SPEF_FAST=$(CORR_OUT)/6_final_fast.spef FIT_OUTPUT=$(LAYER_RC_ALL_NETS) FIT_SOURCE="$(FIT_SOURCE)" \
		$(CORR_OPENROAD) flow/fit_layer_rc.tcl)
	flow/fit_worst_paths.py --routed $(FLOW_OUT)/6_final.odb --spef $(CORR_OUT)/6_final_slow.spef \
		--layer-rc $(or $(LAYER_RC_BASE),$(LAYER_RC_ALL_NETS)) --output flow/layer_rc.tcl --work $(CORR_OUT)/worst_paths_fit \
		$(if $(WIRE_FACTOR),--wire-factor $(WIRE_FACTOR)) $(if $(FIT_SOURCE),--source "$(FIT_SOURCE)") \
		$(if $(LAYER_RC_BASE_SOURCE),--base-source "$(LAYER_RC_BASE_SOURCE)") \
		$(if $(HORIZONTAL_LAYER),--horizontal-layer $(HORIZONTAL_LAYER))

# Correlation targets on the final run
correlation: extract-corr
	@status=0; for check in wire_delay wns margin; do \
		checks/correlation_$$check.py --spef $(CORR_OUT)/6_final_slow.spef || status=1; done; exit $$status

# Each stage's worst loss of slack, for the table of stage margins
stage-margins: extract-corr
	checks/correlation_margin.py --propose --spef $(CORR_OUT)/6_final_slow.spef --flow-spef $(FLOW_OUT)/6_final.spef

# Every level from the committed files to GDS, then the sign-off and the project's own checks
signoff: views power-sources
	checks/release.sh
