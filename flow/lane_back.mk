# ==============================================================================
# lane_back.mk : lane clock tree, routing, views and GDS
# ==============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

LANE          ?= build/vac_lane
LANE_REPORTS  ?= $(LANE)/reports
LANE_LOGS     ?= $(LANE)/logs
LANE_MACROS   ?= fakeram_256x128 fakeram7_256x32
LANE_SDC      ?= constraints/vac_lane.flow.sdc constraints/vac_lane.drivers.sdc
LANE_STAGE_ENV ?= DESIGN=vac_lane MACROS="$(LANE_MACROS)" SDC="$(LANE_SDC)" \
                  REPORTS=$(LANE_REPORTS) SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6
PYTHON        ?= python3
SIGNOFF       ?= signoff

# The timing views are written from the functional mode, whose SDC has no
# driving cell.
LANE_VIEW_SDC  = constraints/vac_lane.func.sdc
LANE_VIEW_DIR  = $(LANE)/views
LANE_FLAVOURS  = R L SL

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# LANE_CTS_OPTIONS names a script in tools/ that sets tree_options, the tree
# builder's own bound on skew. Without it the tree is built unbounded.
LANE_CTS_OPTIONS ?= $(wildcard tools/lane_cts.tcl)

LANE_CTS_ENV = \
  CLOCK_PORT=clk \
  CTS_OPTIONS=$(LANE_CTS_OPTIONS) \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_SRAM_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_TRUNK_UNDER_STRAPS=1 \
  CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  CTS_CLUSTER_SIZE=12 \
  CTS_CLUSTER_DIAMETER=20

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which give
# more hold per area than buffers (run 13). HOLD_DELAY_CELLS=0 keeps hold
# repair to buffers.
HOLD_DELAY_CELLS ?= 1

# LANE_HOLD_OPTIONS names a script in tools/ with the hold repair settings of
# the layout tool.
LANE_HOLD_OPTIONS ?= $(wildcard tools/hold_repair.tcl)

# Hold repair mends only the ends under the margin, and those then sit just
# above it on estimated wires and lose up to 4 ps once extracted. Flat timing
# of the top reads hold inside the lane another 4 to 6 ps worse, so the margin
# is 12 ps.
LANE_REPAIR_ENV = \
  SETUP_MARGIN=60 \
  HOLD_MARGIN=12 \
  HOLD_BUFFER_PERCENT=30 \
  HOLD_DELAY_CELLS=$(HOLD_DELAY_CELLS) \
  HOLD_OPTIONS=$(LANE_HOLD_OPTIONS)

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------
# LVT and SLVT cells go to RVT while setup in the flow mode keeps this margin.
# It stands well above the sign-off floor of 59 ps, because sign-off reads the
# slack a few ps differently and the lane's views carry it into the top.
LANE_RECOVER_ENV = \
  RECOVER_SETUP_MARGIN=75

# From release 1.2 the stage is left out: in release 1.1 it took about 115 ps
# of the lane's setup slack for 4.5 uW, and a metal-only change through spare
# cells needs that slack more (runs/17). POWER_RECOVERY=1 brings it back.
POWER_RECOVERY ?= 0
LANE_ROUTED_STAGE = $(if $(filter 1,$(POWER_RECOVERY)),recovered,routed)

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
LANE_ROUTE_ENV = \
  ROUTE_ADJUSTMENT=0.25 \
  DETAIL_ROUTE_ITERATIONS=64 \
  FILL_CELLS="$(foreach flavour,$(LANE_FLAVOURS),FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))"

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The kit ships no GDS for either SRAM, so both stay empty black boxes.
LANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,$(LANE_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LANE_GDS  = $(foreach flavour,$(LANE_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
.PHONY: lane-cts lane-route lane-recover lane-final lane-gds lane-views lane-image lane-signoff

lane-cts:     $(LANE)/cts.odb
lane-route:   $(LANE)/routed.odb
lane-recover: $(LANE)/recovered.odb
lane-final:   $(LANE)/final.odb
lane-gds:     $(LANE)/final.gds
lane-views:   $(LANE_VIEW_DIR)/vac_lane.lef $(LANE_VIEW_DIR)/vac_lane.gds \
              $(foreach corner,SS TT FF,$(LANE_VIEW_DIR)/vac_lane_$(corner).lib)
lane-image:   $(LANE)/final.png

$(LANE)/cts.odb: $(LANE)/placed.odb flow/cts.tcl flow/load.tcl flow/lane_back.mk $(LANE_SDC) $(LANE_HOLD_OPTIONS)
	@mkdir -p $(LANE_LOGS)
	$(LANE_STAGE_ENV) $(LANE_CTS_ENV) $(LANE_REPAIR_ENV) IN_DB=$< OUT_DB=$@ \
	  $(LAYOUT) flow/cts.tcl > $(LANE_LOGS)/cts.log 2>&1

$(LANE)/routed.odb: $(LANE)/cts.odb flow/route.tcl $(LANE_HOLD_OPTIONS)
	$(LANE_STAGE_ENV) $(LANE_REPAIR_ENV) $(LANE_ROUTE_ENV) IN_DB=$< OUT_DB=$@ \
	  GLOBAL_ROUTE_DB=$(LANE)/global_route.odb GUIDE=$(LANE)/global_route.guide \
	  $(LAYOUT) flow/route.tcl > $(LANE_LOGS)/route.log 2>&1

$(LANE)/recovered.odb: $(LANE)/routed.odb flow/power_recover.tcl flow/lane_back.mk
	$(LANE_STAGE_ENV) $(LANE_RECOVER_ENV) THREADS=$(THREADS) IN_DB=$< OUT_DB=$@ \
	  $(LAYOUT) flow/power_recover.tcl > $(LANE_LOGS)/recover.log 2>&1

$(LANE)/final.odb: $(LANE)/$(LANE_ROUTED_STAGE).odb flow/finish.tcl
	$(LANE_STAGE_ENV) $(LANE_ROUTE_ENV) IN_DB=$< OUT_DB=$@ \
	  $(LAYOUT) flow/finish.tcl > $(LANE_LOGS)/final.log 2>&1

$(LANE)/final.def $(LANE)/final.v $(LANE)/final.spef: $(LANE)/final.odb

$(LANE)/final.gds: $(LANE)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $< \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) \
	  $(foreach gds,$(LANE_GDS),--gds $(gds)) \
	  --black-box 'fakeram*' --output $@ > $(LANE_LOGS)/gds.log 2>&1

# Each corner's view is written in a session with that corner alone, and the
# abstract with the slow one.
$(LANE_VIEW_DIR)/vac_lane_%.lib: $(LANE)/final.odb $(LANE_VIEW_SDC) flow/views.tcl
	@mkdir -p $(LANE_VIEW_DIR)
	$(LANE_STAGE_ENV) SDC=$(LANE_VIEW_SDC) IN_DB=$< SPEF=$(LANE)/final.spef VIEWS=$(LANE_VIEW_DIR) \
	  VIEW_CORNER=$* WRITE_ABSTRACT=$(if $(filter SS,$*),1,0) \
	  $(LAYOUT) flow/views.tcl > $(LANE_LOGS)/views_$*.log 2>&1

$(LANE_VIEW_DIR)/vac_lane.lef: $(LANE_VIEW_DIR)/vac_lane_SS.lib

$(LANE_VIEW_DIR)/vac_lane.gds: $(LANE)/final.gds
	@mkdir -p $(LANE_VIEW_DIR)
	cp $< $@

$(LANE)/final.png: $(LANE)/final.def flow/save_image.tcl
	DEF=$< IMAGE=$@ MACROS="$(LANE_MACROS)" $(PICTURE) flow/save_image.tcl > $(LANE_LOGS)/final_image.log 2>&1

# The whole sign-off of the lane takes about 20 minutes and over 30 GB, so it
# runs alone.
lane-signoff: $(LANE)/final.def $(LANE)/final.gds
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/vac_lane.toml --out build/signoff/vac_lane

# ------------------------------------------------------------------------------
# Cells by origin and hold buffers by class
# ------------------------------------------------------------------------------
# As at the top, the globally placed database tells the buffers of
# timing-driven placement from those of setup repair. CELLS_BUILD names
# another build folder to count, such as a released run. Its tables, logs and
# reports then go under CELLS_OUT, and that folder is only read, because its
# databases have no rule here.
CELLS_OUT ?= build/baseline

ifdef CELLS_BUILD
LANE_CELL_DB      = $(CELLS_BUILD)/vac_lane
LANE_CELL_DIR     = $(CELLS_OUT)/vac_lane
LANE_CELL_REPORTS = $(LANE_CELL_DIR)/reports
LANE_CELL_LOGS    = $(LANE_CELL_DIR)/logs
else
LANE_CELL_DB      = $(LANE)
LANE_CELL_DIR     = $(LANE)
LANE_CELL_REPORTS = $(LANE_REPORTS)
LANE_CELL_LOGS    = $(LANE_LOGS)
endif

.PHONY: lane-cells

lane-cells: $(LANE_CELL_REPORTS)/cell_origins.txt $(LANE_CELL_REPORTS)/hold_classes.txt

$(LANE_CELL_DIR)/%.cells: $(LANE_CELL_DB)/%.odb flow/dump_cells.tcl
	@mkdir -p $(LANE_CELL_LOGS)
	$(LANE_STAGE_ENV) IN_DB=$< OUT_TABLE=$@ \
	  $(LAYOUT) flow/dump_cells.tcl > $(LANE_CELL_LOGS)/cells_$*.log 2>&1 || { tail $(LANE_CELL_LOGS)/cells_$*.log; exit 1; }

$(LANE_CELL_REPORTS)/cell_origins.txt: $(LANE_CELL_DIR)/global.cells $(LANE_CELL_DIR)/placed.cells \
                                       $(LANE_CELL_DIR)/final.cells scripts/cell_origins.py
	@mkdir -p $(LANE_CELL_REPORTS)
	$(PYTHON) scripts/cell_origins.py placed=$(LANE_CELL_DIR)/placed.cells routed=$(LANE_CELL_DIR)/final.cells \
	  --global-placement $(LANE_CELL_DIR)/global.cells > $@.tmp
	mv $@.tmp $@
	cat $@

$(LANE_CELL_REPORTS)/hold_classes.txt: $(LANE_CELL_DIR)/final.cells scripts/hold_classes.py scripts/cell_origins.py
	@mkdir -p $(LANE_CELL_REPORTS)
	$(PYTHON) scripts/hold_classes.py $< --buffers $(LANE_CELL_DIR)/hold_buffers.tsv > $@.tmp
	mv $@.tmp $@
	cat $@
