# rxtl physical flow

NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
RXTL_CONFIG ?= flow/config.mk
RXTL_WORK   ?= build/rxtl
RXTL_RESULTS = $(RXTL_WORK)/results/asap7/rxtl/base
RXTL_STAMPS  = $(RXTL_WORK)/stamps
RXTL_LOGS    = $(RXTL_WORK)/logs/asap7/rxtl/base
rxtl_comma := ,

# Sources
RXTL_RTL ?= $(if $(wildcard design.json),$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# DFFHQx4 has no scan twin, so it must stay out of synthesis. SLVT buffers,
# inverters and sequential cells are barred to keep SLVT to critical logic,
# well under a quarter of the cells, and out of hold repair. The platform
# assigns DONT_USE_CELLS with '=', which only make's command line overrides.
RXTL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# The flow's make runs alone. Its synthesis rule names two targets for one
# recipe, and under a parallel make (make ci runs two sides at once) it ran
# synthesis twice, the second over the first's results.
RXTL_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(RXTL_CONFIG) WORK_HOME=$(RXTL_WORK) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(RXTL_RTL)' DONT_USE_CELLS='$(RXTL_DONT_USE)'

# Stage inputs
# A stage is named by the hash of its inputs' contents and of the stage before
# it, so an edit reruns it and everything after it, and a touch reruns nothing.
# Each stage reads its own section of config.mk, which is arranged by stage,
# without its comment lines: a comment changes no result, and the stages
# after the tree take hours. Since each stage's name carries the one before
# it, every section of config.mk reaches every later stage.
rxtl_hash = $(shell { echo '$(1)'; sed -n '$(2)' $(RXTL_CONFIG) | grep -v '^[[:space:]]*\#'; sha1sum $(3); } | sha1sum | cut -c1-16)

RXTL_SYNTH_IN = $(RXTL_RTL) constraints/rxtl_func.sdc constraints/rxtl_common.tcl flow/scan_enable.tcl flow/synth_names.tcl
RXTL_FLOOR_IN = flow/outline.tcl flow/scan_swap.tcl flow/scan_common.tcl flow/macros.tcl flow/pdn.tcl
RXTL_PLACE_IN = flow/pins.tcl flow/scan_stitch.tcl flow/scan_common.tcl
RXTL_CTS_IN   = flow/pre_cts.tcl flow/lane_tree.tcl flow/core_tree.tcl flow/post_cts.tcl flow/vt_swap.tcl flow/port_buffers.tcl flow/scan_enable.tcl flow/shift_hold.tcl \
  constraints/rxtl_func.sdc constraints/rxtl_shift.sdc constraints/rxtl_common.tcl
RXTL_ROUTE_IN = flow/pre_grt.tcl flow/vt_swap.tcl flow/pre_route.tcl flow/route_resume.tcl
RXTL_ECO_IN   = flow/eco.tcl flow/eco_common.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_resume.tcl flow/eco_vt.tcl flow/eco_skew.tcl flow/vt_swap.tcl flow/port_buffers.tcl \
  flow/shift_hold.tcl flow/scan_enable.tcl constraints/rxtl_shift.sdc
RXTL_TRIM_IN  = flow/eco_trim.tcl flow/eco_common.tcl flow/vt_swap.tcl flow/eco_vt.tcl flow/eco_skew.tcl flow/eco_useful_skew.tcl

RXTL_SYNTH_ID = $(call rxtl_hash,$(RXTL_DONT_USE),1$(rxtl_comma)/^# Floorplan$$/p,$(RXTL_SYNTH_IN))
RXTL_FLOOR_ID = $(call rxtl_hash,$(RXTL_SYNTH_ID),/^# Floorplan$$/$(rxtl_comma)/^# Placement$$/p,$(RXTL_FLOOR_IN))
RXTL_PLACE_ID = $(call rxtl_hash,$(RXTL_FLOOR_ID),/^# Placement$$/$(rxtl_comma)/^# Clock tree$$/p,$(RXTL_PLACE_IN))
RXTL_CTS_ID   = $(call rxtl_hash,$(RXTL_PLACE_ID),/^# Clock tree$$/$(rxtl_comma)/^# Routing$$/p,$(RXTL_CTS_IN))
RXTL_ROUTE_ID = $(call rxtl_hash,$(RXTL_CTS_ID),/^# Routing$$/$(rxtl_comma)/^# ECO$$/p,$(RXTL_ROUTE_IN))
RXTL_ECO_ID   = $(call rxtl_hash,$(RXTL_ROUTE_ID),/^# Routing$$/$(rxtl_comma)$$p,$(RXTL_ECO_IN))
RXTL_TRIM_ID  = $(call rxtl_hash,$(RXTL_ECO_ID),/^# Routing$$/$(rxtl_comma)$$p,$(RXTL_TRIM_IN))
RXTL_FINAL_ID = $(call rxtl_hash,$(RXTL_TRIM_ID),/^# Routing$$/$(rxtl_comma)$$p,$(RXTL_ROUTE_IN))

# Reruns a stage whose database has gone, whatever its stamp says.
rxtl_missing = $(if $(wildcard $(RXTL_RESULTS)/$(1)),,rxtl-force)

.PHONY: synth floorplan gplace place cts shift-hold grt route eco eco-resume trim final check-floorplan check-floorplan-bad rxtl-force
rxtl-force:

synth: $(RXTL_STAMPS)/synth-$(RXTL_SYNTH_ID)
floorplan: $(RXTL_STAMPS)/floorplan-$(RXTL_FLOOR_ID)
place: $(RXTL_STAMPS)/place-$(RXTL_PLACE_ID)
cts: $(RXTL_STAMPS)/cts-$(RXTL_CTS_ID)
grt: $(RXTL_STAMPS)/grt-$(RXTL_ROUTE_ID)
route: $(RXTL_STAMPS)/route-$(RXTL_ROUTE_ID)
eco: $(RXTL_STAMPS)/eco-$(RXTL_ECO_ID)
trim: $(RXTL_STAMPS)/trim-$(RXTL_TRIM_ID)
final: $(RXTL_STAMPS)/final-$(RXTL_FINAL_ID)

# Stages
$(RXTL_STAMPS)/synth-$(RXTL_SYNTH_ID): $(call rxtl_missing,1_synth.odb)
	@test -n "$(RXTL_RTL)" || { echo "no RTL: give RXTL_RTL or design.json"; exit 1; }
	rm -f $(RXTL_STAMPS)/synth-*
	$(RXTL_ORFS) clean_synth
	$(RXTL_ORFS) synth
	@mkdir -p $(@D) && sha1sum $(RXTL_SYNTH_IN) > $@

$(RXTL_STAMPS)/floorplan-$(RXTL_FLOOR_ID): $(RXTL_STAMPS)/synth-$(RXTL_SYNTH_ID) $(call rxtl_missing,2_floorplan.odb)
	rm -f $(RXTL_STAMPS)/floorplan-*
	$(RXTL_ORFS) do-floorplan
	@sha1sum $(RXTL_FLOOR_IN) > $@

$(RXTL_STAMPS)/place-$(RXTL_PLACE_ID): $(RXTL_STAMPS)/floorplan-$(RXTL_FLOOR_ID) $(call rxtl_missing,3_place.odb)
	rm -f $(RXTL_STAMPS)/place-*
	$(RXTL_ORFS) do-place
	@sha1sum $(RXTL_PLACE_IN) > $@

# Global placement alone, with scan stitched, for continuous integration
gplace: $(RXTL_STAMPS)/floorplan-$(RXTL_FLOOR_ID)
	$(RXTL_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RXTL_STAMPS)/cts-$(RXTL_CTS_ID): $(RXTL_STAMPS)/place-$(RXTL_PLACE_ID) $(call rxtl_missing,4_cts.odb)
	rm -f $(RXTL_STAMPS)/cts-*
	$(RXTL_ORFS) do-cts
	$(RXTL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  RXTL_SHIFT_HOLD_DB=$(abspath $(RXTL_RESULTS))/4_1_cts.odb RXTL_SHIFT_HOLD_OUT=$(abspath $(RXTL_RESULTS))/4_cts.odb
	@sha1sum $(RXTL_CTS_IN) > $@

# Shift-mode hold repair of any database, for example as an ECO step after
# routing: give RXTL_SHIFT_HOLD_DB, RXTL_SHIFT_HOLD_OUT and, for routed
# parasitics, RXTL_SHIFT_HOLD_SPEF.
shift-hold:
	@test -n "$(RXTL_SHIFT_HOLD_DB)" -a -n "$(RXTL_SHIFT_HOLD_OUT)" || \
	  { echo "give RXTL_SHIFT_HOLD_DB and RXTL_SHIFT_HOLD_OUT"; exit 1; }
	$(RXTL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=shift_hold \
	  RXTL_SHIFT_HOLD_DB=$(abspath $(RXTL_SHIFT_HOLD_DB)) RXTL_SHIFT_HOLD_OUT=$(abspath $(RXTL_SHIFT_HOLD_OUT)) \
	  $(if $(RXTL_SHIFT_HOLD_SPEF),RXTL_SHIFT_HOLD_SPEF='$(abspath $(RXTL_SHIFT_HOLD_SPEF))')

# The route stage in two steps, so that global routes can be compared
# before one of them goes on to the detailed route (hours, most of the
# machine's memory)
$(RXTL_STAMPS)/grt-$(RXTL_ROUTE_ID): $(RXTL_STAMPS)/cts-$(RXTL_CTS_ID) $(call rxtl_missing,5_1_grt.odb)
	rm -f $(RXTL_STAMPS)/grt-* $(RXTL_STAMPS)/route-*
	$(RXTL_ORFS) do-5_1_grt
	@mkdir -p $(@D) && sha1sum $(RXTL_ROUTE_IN) > $@

$(RXTL_STAMPS)/route-$(RXTL_ROUTE_ID): $(RXTL_STAMPS)/grt-$(RXTL_ROUTE_ID) $(call rxtl_missing,5_route.odb)
	rm -f $(RXTL_STAMPS)/route-*
	rm -rf $(RXTL_RESULTS)/drt_snapshots
	$(RXTL_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@sha1sum $(RXTL_ROUTE_IN) > $@

# Detailed routing resumed from a router snapshot of this build's route
# stage (RXTL_ROUTE_FROM, under the results folder, for example
# drt_snapshots/drt_iter3.odb), then the rest of the route stage. It stamps
# the route stage as done, since its inputs are the same.
.PHONY: route-resume
route-resume:
	@test -n "$(RXTL_ROUTE_FROM)" || { echo "give RXTL_ROUTE_FROM"; exit 1; }
	@test -f $(RXTL_STAMPS)/grt-$(RXTL_ROUTE_ID) || { echo "the global route of these inputs is not built"; exit 1; }
	rm -f $(RXTL_RESULTS)/5_2_route.odb $(RXTL_STAMPS)/route-*
	$(RXTL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume \
	  RXTL_ROUTE_FROM=$(RXTL_ROUTE_FROM) \
	  RXTL_ROUTE_SNAPSHOT_DIR=$(abspath $(RXTL_RESULTS))/$(dir $(RXTL_ROUTE_FROM))from_$(basename $(notdir $(RXTL_ROUTE_FROM)))
	@test -f $(RXTL_RESULTS)/5_2_route.odb
	$(RXTL_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	@sha1sum $(RXTL_ROUTE_IN) > $(RXTL_STAMPS)/route-$(RXTL_ROUTE_ID)

# Timing ECO on the routed block: 5_3_fillcell.odb, the end of the route
# stage, to 5_4_eco.odb, which replaces 5_route.odb for the finish. Func
# repair (flow/eco.tcl, stopped before any wire changes), shift-mode hold
# repair on its result with the routed wires' SPEF (flow/eco_shift.tcl, by
# the sessions of flow/shift_hold.tcl),
# then one reroute and fill for both (flow/eco_route.tcl): new guides for
# the changed nets, every net routed in detail, the others on their own
# guides. Where the router stops on a pin without access point (DRT-1231),
# the reroute is tried again, up to RXTL_ECO_ROUTE_TRIES times in all, with
# the nets of the pins that the last try's log names given new guides too.
RXTL_ECO_ROUTE_TRIES ?= 3
$(RXTL_STAMPS)/eco-$(RXTL_ECO_ID): $(RXTL_STAMPS)/route-$(RXTL_ROUTE_ID) $(call rxtl_missing,5_4_eco.odb)
	rm -f $(RXTL_STAMPS)/eco-* $(RXTL_RESULTS)/5_4_eco.odb $(RXTL_RESULTS)/5_4_eco_repaired.* $(RXTL_RESULTS)/5_4_eco_shift.odb
	$(RXTL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco RXTL_ECO_STOP=repaired
	$(RXTL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift
	rm -f $(RXTL_RESULTS)/5_4_eco_route_pins.txt
	try=1; until $(RXTL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route; do \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(RXTL_LOGS)/5_4_eco_route.log > $(RXTL_RESULTS)/5_4_eco_route_pins.new; \
	  if [ $$try -ge $(RXTL_ECO_ROUTE_TRIES) ] || [ ! -s $(RXTL_RESULTS)/5_4_eco_route_pins.new ]; then exit 1; fi; \
	  cat $(RXTL_RESULTS)/5_4_eco_route_pins.new >> $(RXTL_RESULTS)/5_4_eco_route_pins.txt; \
	  cp $(RXTL_LOGS)/5_4_eco_route.log $(RXTL_LOGS)/5_4_eco_route_try$$try.log; \
	  try=$$((try + 1)); \
	done
	cp $(RXTL_RESULTS)/5_4_eco.odb $(RXTL_RESULTS)/5_route.odb
	@sha1sum $(RXTL_ECO_IN) > $@

# The ECO's reroute resumed from one of its router snapshots
# (RXTL_ECO_FROM, under the results folder, for example
# eco_snapshots/drt_iter3.odb), then the rest of the ECO. It stamps the ECO
# as done, since its inputs are the same.
.PHONY: eco-resume
eco-resume:
	@test -n "$(RXTL_ECO_FROM)" || { echo "give RXTL_ECO_FROM"; exit 1; }
	@test -f $(RXTL_STAMPS)/route-$(RXTL_ROUTE_ID) || { echo "the route stage of these inputs is not built"; exit 1; }
	rm -f $(RXTL_RESULTS)/5_4_eco.odb $(RXTL_STAMPS)/eco-*
	$(RXTL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_resume.tcl RUN_LOG_NAME_STEM=5_4_eco_resume \
	  RXTL_ECO_FROM=$(RXTL_ECO_FROM)
	@test -f $(RXTL_RESULTS)/5_4_eco.odb
	cp $(RXTL_RESULTS)/5_4_eco.odb $(RXTL_RESULTS)/5_route.odb
	@sha1sum $(RXTL_ECO_IN) > $(RXTL_STAMPS)/eco-$(RXTL_ECO_ID)

# Vt trim of the ECO's routed block (flow/eco_trim.tcl): 5_4_eco.odb to
# 5_5_trim.odb, which replaces 5_route.odb for the finish. No wire changes.
$(RXTL_STAMPS)/trim-$(RXTL_TRIM_ID): $(RXTL_STAMPS)/eco-$(RXTL_ECO_ID) $(call rxtl_missing,5_5_trim.odb)
	rm -f $(RXTL_STAMPS)/trim-* $(RXTL_RESULTS)/5_5_trim.odb
	$(RXTL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_5_trim
	cp $(RXTL_RESULTS)/5_5_trim.odb $(RXTL_RESULTS)/5_route.odb
	@sha1sum $(RXTL_TRIM_IN) > $@

$(RXTL_STAMPS)/final-$(RXTL_FINAL_ID): $(RXTL_STAMPS)/trim-$(RXTL_TRIM_ID) $(call rxtl_missing,6_final.odb)
	rm -f $(RXTL_STAMPS)/final-*
	$(RXTL_ORFS) do-finish
	$(RXTL_ORFS) do-gds
	@sha1sum $(RXTL_ROUTE_IN) > $@

# Detailed route probe
# The first detailed route iteration alone, on the global route in RXTL_WORK,
# for memory and time figures. RXTL_PROBE_GCELL (um) replaces the gcell grid,
# RXTL_PROBE_REUSE_ACCESS=1 skips pin access and RXTL_PROBE_WORKER_LOG=1 logs
# every worker.
.PHONY: route-probe
route-probe:
	$(RXTL_ORFS) run RUN_SCRIPT=flow/route_probe.tcl RUN_LOG_NAME_STEM=5_2_route_probe

# Floorplan and scan check
check-floorplan: place
	$(PYTHON_EXE) scripts/check_floorplan.py --results $(RXTL_RESULTS) --config $(RXTL_CONFIG)

# The check must fail on deliberately bad settings, and fail as a check (1),
# not as a crash (2).
check-floorplan-bad: place
	status=0; $(PYTHON_EXE) scripts/check_floorplan.py --results $(RXTL_RESULTS) \
	  --config tests/cases/check_floorplan_bad.mk || status=$$?; test $$status -eq 1
