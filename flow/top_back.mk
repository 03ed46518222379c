# ==============================================================================
# top_back.mk : top clock tree, routing, GDS and sign-off
# ==============================================================================

ifndef SYNTHESIZE
include tools/tools.mk
endif

PYTHON  ?= python3
SIGNOFF ?= signoff

# The lane's timing view of each corner sits beside its slow one, which
# placement already reads.
TOP_LANE_LIBS  = $(foreach corner,SS TT FF,BLOCK_LIBS_$(corner)=$(wildcard $(LANE_VIEWS)/vac_lane_$(corner).lib))
TOP_LANE_VIEWS = $(wildcard $(LANE_VIEWS)/vac_lane_*.lib)
TOP_LANE_GDS   = $(LANE_VIEWS)/vac_lane.gds
TOP_FLAVOURS   = R L SL

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The staging banks join the register tree. The lanes stay sinks of the tree,
# which clocks each lane's pin earlier than the top's registers by the lane's
# own insertion delay, as its timing views give it.
#
# The gate of the ingress beat registers is fed one level early, because their
# hold from the record inputs counts from the early arrival at the reference
# register against their own late arrival (Floorplan, section 8).
TOP_CTS_OPTIONS ?= $(wildcard tools/top_cts.tcl)

# TOP_EARLY_GATES names clock gates to feed one tree level early. Fed so, the
# ingress beat gate (u_ingress.u_beat_gate.u_cell) halved the hold cells on
# the beat registers, but the spread of clock arrivals over the top's
# registers rose to 62.8 ps, over the 58.8 ps of the own checks, so none is
# named by default.
TOP_EARLY_GATES ?=

# The tree is built of SLVT buffers from BUFx8 up, with leaf clusters of up
# to 20 registers, because at 1 GHz the registers' insertion is held to a
# third of the period. At SS the top's registers were clocked at a mean of
# 400 ps with LVT buffers and clusters of 12, 340 ps with SLVT and clusters of
# 16, and 325 ps with these settings.
TOP_CTS_ENV = \
  CLOCK_PORT=clk \
  CTS_OPTIONS=$(TOP_CTS_OPTIONS) \
  CTS_REGISTER_TREE_MACROS="fakeram*" \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_SL \
  CTS_SRAM_BUFFER=BUFx12f_ASAP7_75t_SL \
  CTS_BUFFERS="BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" \
  CTS_CLUSTER_SIZE=20 \
  CTS_CLUSTER_DIAMETER=30 \
  CTS_EARLY_GATES="$(TOP_EARLY_GATES)"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Hold repair may take the kit's delay cells, as in the lane.
# HOLD_DELAY_CELLS=0 keeps it to buffers.
HOLD_DELAY_CELLS ?= 1

# TOP_HOLD_OPTIONS names a script in tools/ with the hold repair settings of
# the layout tool.
TOP_HOLD_OPTIONS ?= $(wildcard tools/hold_repair.tcl)

# Hold repair mends only the ends under the margin. Input ports lost up to 8 ps
# between global routes and extraction, partly because the flow's two corners
# pick another reference register for the port delays than sign-off's one
# corner does, so the margin is 16 ps.
TOP_REPAIR_ENV = \
  SETUP_MARGIN=60 \
  HOLD_MARGIN=16 \
  HOLD_BUFFER_PERCENT=30 \
  HOLD_DELAY_CELLS=$(HOLD_DELAY_CELLS) \
  HOLD_OPTIONS=$(TOP_HOLD_OPTIONS)

# ------------------------------------------------------------------------------
# Power recovery
# ------------------------------------------------------------------------------
# The same margin as the lane's, timed in the flow mode with the lane's views.
# The top has the least setup slack of the two levels, so fewer of its cells
# move.
TOP_RECOVER_ENV = \
  RECOVER_SETUP_MARGIN=75

# Left out from release 1.2, as in the lane (flow/lane_back.mk).
POWER_RECOVERY ?= 0
TOP_ROUTED_STAGE = $(if $(filter 1,$(POWER_RECOVERY)),recovered,routed)

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
TOP_ROUTE_ENV = \
  ROUTE_ADJUSTMENT=0.25 \
  DETAIL_ROUTE_ITERATIONS=64 \
  FILL_CELLS="$(foreach flavour,$(TOP_FLAVOURS),FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))"

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The lane's GDS holds its own cells, so it is read ahead of the kit's. The
# staging banks and the lane's SRAMs have no GDS and stay empty black boxes.
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavour,$(TOP_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
           $(abspath $(LANE_LEF))
TOP_GDS  = $(TOP_LANE_GDS) \
           $(foreach flavour,$(TOP_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
.PHONY: top-cts top-route top-recover top-final top-gds top-image top-signoff

top-cts:     $(TOP)/cts.odb $(TOP_REPORTS)/clock.txt
top-route:   $(TOP)/routed.odb
top-recover: $(TOP)/recovered.odb
top-final:   $(TOP)/final.odb
top-gds:     $(TOP)/final.gds
top-image:   $(TOP)/final.png

$(TOP)/cts.odb: $(TOP)/placed.odb flow/cts.tcl flow/load.tcl flow/top_back.mk $(TOP_HOLD_OPTIONS) $(TOP_SDC) $(TOP_CTS_OPTIONS) $(TOP_LANE_VIEWS)
	@mkdir -p $(TOP_LOGS)
	$(TOP_STAGE_ENV) $(TOP_LANE_LIBS) $(TOP_CTS_ENV) $(TOP_REPAIR_ENV) IN_DB=$< OUT_DB=$@ \
	  $(LAYOUT) flow/cts.tcl > $(TOP_LOGS)/cts.log 2>&1

$(TOP_REPORTS)/clock.txt: $(TOP)/cts.odb flow/top_clock.tcl
	$(TOP_STAGE_ENV) $(TOP_LANE_LIBS) SDC="$(TOP_REPORT_SDC)" IN_DB=$< \
	  $(LAYOUT) flow/top_clock.tcl > $(TOP_LOGS)/clock.log 2>&1 || { cat $(TOP_LOGS)/clock.log; exit 1; }
	grep -E '^(SS|FF) |latency|skew' $(TOP_LOGS)/clock.log > $@

$(TOP)/routed.odb: $(TOP)/cts.odb flow/route.tcl $(TOP_HOLD_OPTIONS)
	$(TOP_STAGE_ENV) $(TOP_LANE_LIBS) $(TOP_REPAIR_ENV) $(TOP_ROUTE_ENV) IN_DB=$< OUT_DB=$@ \
	  GLOBAL_ROUTE_DB=$(TOP)/global_route.odb GUIDE=$(TOP)/global_route.guide \
	  $(LAYOUT) flow/route.tcl > $(TOP_LOGS)/route.log 2>&1

$(TOP)/recovered.odb: $(TOP)/routed.odb flow/power_recover.tcl flow/top_back.mk $(TOP_LANE_VIEWS)
	$(TOP_STAGE_ENV) $(TOP_LANE_LIBS) $(TOP_RECOVER_ENV) THREADS=$(THREADS) IN_DB=$< OUT_DB=$@ \
	  $(LAYOUT) flow/power_recover.tcl > $(TOP_LOGS)/recover.log 2>&1

# The final reports time the functional mode.
$(TOP)/final.odb: $(TOP)/$(TOP_ROUTED_STAGE).odb flow/finish.tcl $(TOP_LANE_VIEWS)
	$(TOP_STAGE_ENV) $(TOP_LANE_LIBS) $(TOP_ROUTE_ENV) SDC="$(TOP_REPORT_SDC)" IN_DB=$< OUT_DB=$@ \
	  $(LAYOUT) flow/finish.tcl > $(TOP_LOGS)/final.log 2>&1

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

$(TOP)/final.gds: $(TOP)/final.def $(TOP_LANE_GDS) scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $< \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  $(foreach gds,$(TOP_GDS),--gds $(gds)) \
	  --black-box 'fakeram*' --output $@ > $(TOP_LOGS)/gds.log 2>&1

$(TOP)/final.png: $(TOP)/final.def flow/top_image.tcl
	TOP_CELL_LEFS="$(foreach flavour,$(TOP_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)" \
	TOP_MACRO_LEFS="$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(abspath $(LANE_LEF))" \
	TOP_IMAGE_DEF=$(abspath $<) TOP_IMAGE_PNG=$(abspath $@) TOP_IMAGE_RESOLUTION=0.2 \
	  $(PICTURE) flow/top_image.tcl > $(TOP_LOGS)/final_image.log 2>&1

# The levels check reads the lane's own run under build/signoff/vac_lane, so
# the lane is signed off first. The whole run takes over 20 minutes and tens
# of GB, so it runs alone.
top-signoff: $(TOP)/final.def $(TOP)/final.gds
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/vac_top.toml -D lane_views=$(LANE_VIEWS) --out build/signoff/vac_top

# ------------------------------------------------------------------------------
# Cells by origin and hold buffers by class
# ------------------------------------------------------------------------------
# The buffers that timing-driven placement adds carry the same names as those
# of setup repair, so the globally placed database tells them apart.
# CELLS_BUILD and CELLS_OUT count another build, as for the lane.
CELLS_OUT ?= build/baseline

ifdef CELLS_BUILD
TOP_CELL_DB      = $(CELLS_BUILD)/vac_top
TOP_CELL_DIR     = $(CELLS_OUT)/vac_top
TOP_CELL_REPORTS = $(TOP_CELL_DIR)/reports
TOP_CELL_LOGS    = $(TOP_CELL_DIR)/logs
else
TOP_CELL_DB      = $(TOP)
TOP_CELL_DIR     = $(TOP)
TOP_CELL_REPORTS = $(TOP_REPORTS)
TOP_CELL_LOGS    = $(TOP_LOGS)
endif

.PHONY: top-cells

top-cells: $(TOP_CELL_REPORTS)/cell_origins.txt $(TOP_CELL_REPORTS)/hold_classes.txt

$(TOP_CELL_DIR)/%.cells: $(TOP_CELL_DB)/%.odb flow/dump_cells.tcl
	@mkdir -p $(TOP_CELL_LOGS)
	$(TOP_STAGE_ENV) IN_DB=$< OUT_TABLE=$@ \
	  $(LAYOUT) flow/dump_cells.tcl > $(TOP_CELL_LOGS)/cells_$*.log 2>&1 || { tail $(TOP_CELL_LOGS)/cells_$*.log; exit 1; }

$(TOP_CELL_REPORTS)/cell_origins.txt: $(TOP_CELL_DIR)/global.cells $(TOP_CELL_DIR)/placed.cells \
                                      $(TOP_CELL_DIR)/final.cells scripts/cell_origins.py
	@mkdir -p $(TOP_CELL_REPORTS)
	$(PYTHON) scripts/cell_origins.py placed=$(TOP_CELL_DIR)/placed.cells routed=$(TOP_CELL_DIR)/final.cells \
	  --global-placement $(TOP_CELL_DIR)/global.cells --net-table $(TOP_CELL_REPORTS)/lane_nets.txt > $@.tmp
	mv $@.tmp $@
	cat $@

$(TOP_CELL_REPORTS)/hold_classes.txt: $(TOP_CELL_DIR)/final.cells scripts/hold_classes.py scripts/cell_origins.py
	@mkdir -p $(TOP_CELL_REPORTS)
	$(PYTHON) scripts/hold_classes.py $< --buffers $(TOP_CELL_DIR)/hold_buffers.tsv > $@.tmp
	mv $@.tmp $@
	cat $@
