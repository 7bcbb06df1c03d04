# ============================================================================
# fill_timing.mk
# Slack of the final layout with its metal fill
# ============================================================================

# The metal fill exists only in the GDS, so the flow's extraction and the
# sign-off command time the chip without it. Each fill model is timed
# against the same layout without fill. OpenROAD, which the sign-off command
# runs, reads the DEF and sees only the grounded shapes:
#   FILL_TIMING_LAYOUT=def FILL_TIMING_MODELS=grounded
#   FILL_TIMING_RUN="openroad -threads 2 -no_init -no_splash -exit"
FILL_TIMING_SOURCE  ?= $(or $(FLOW_BUILD),build/flow)/final
FILL_TIMING_BUILD   ?= $(or $(BUILD),build)/fill_timing
FILL_TIMING_GDS     ?= $(FILL_TIMING_SOURCE)/dufur_chip_metal.gds
FILL_TIMING_STAMP   ?= $(dir $(FILL_TIMING_SOURCE))stamps/gds
FILL_TIMING_MAP     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
FILL_TIMING_LAYOUT  ?= odb
FILL_TIMING_RUN     ?= $(PNR_RUN)
FILL_TIMING_MODELS  ?= objects grounded
FILL_TIMING_CORNERS := slow fast

# A lost margin fails the target only with FILL_TIMING_STRICT=1
FILL_TIMING_STRICT  ?= 0

# FILL_TIMING_DEF names a DEF that the slow session writes with the
# grounded fill as a special net, for the sign-off command's timing
FILL_TIMING_DEF     ?=

fill_timing_design  := $(FILL_TIMING_BUILD)/design/dufur_chip.$(FILL_TIMING_LAYOUT)
fill_timing_squares := $(FILL_TIMING_BUILD)/fill_squares.txt
fill_timing_reports := $(FILL_TIMING_CORNERS:%=$(FILL_TIMING_BUILD)/fill_timing_%.rpt)

.PHONY: fill-timing fill-timing-force

fill-timing: $(fill_timing_reports)
	@cat $^ > $(FILL_TIMING_BUILD)/fill_timing.rpt
	@cat $(FILL_TIMING_BUILD)/fill_timing.rpt
	@if [ "$(FILL_TIMING_STRICT)" = 1 ] && grep -q '^margin .* lost$$' $^; then echo "fill-timing: slack below zero with fill"; exit 1; fi

fill-timing-force:

# Settings that the reports depend on, rewritten only when they change
$(FILL_TIMING_BUILD)/settings: fill-timing-force
	@mkdir -p $(@D)
	@echo '$(FILL_TIMING_RUN) | $(FILL_TIMING_MODELS) | $(FILL_TIMING_SOURCE) | $(FILL_TIMING_GDS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A copy, renewed only when the layout's content changes
$(fill_timing_design): fill-timing-force
	@mkdir -p $(@D)
	@test -f $(FILL_TIMING_SOURCE)/$(@F) || { echo "fill-timing: no layout $(FILL_TIMING_SOURCE)/$(@F)"; exit 1; }
	@cmp -s $(FILL_TIMING_SOURCE)/$(@F) $@ || { cp $(FILL_TIMING_SOURCE)/$(@F) $@; echo "fill-timing: layout from $(FILL_TIMING_SOURCE)"; }

# ----------------------------------------------------------------------------
# Fill squares
# ----------------------------------------------------------------------------

# Every shape on a FILL layer of the platform's map, flattened, in microns
define fill_timing_dump
import sys
import klayout.db as db

gds, map_file, top, output = sys.argv[1:]
names = {}
for line in open(map_file):
    fields = line.split()
    if len(fields) == 4 and fields[1] == "FILL":
        names[(int(fields[2]), int(fields[3]))] = fields[0]

layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"fill-timing: no cell {top} in {gds}")

count = 0
with open(output, "w") as text:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name is None:
            continue
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            polygon = shapes.shape().polygon.transformed(shapes.trans())
            if not polygon.is_box():
                sys.exit(f"fill-timing: a fill shape on {name} is no rectangle: {polygon}")
            box = polygon.bbox()
            text.write(f"{name} {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                       f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")
            count += 1
            shapes.next()
if count == 0:
    sys.exit(f"fill-timing: no fill shape in {gds}")
print(f"fill-timing: {count} fill squares from {gds}")
endef
export fill_timing_dump

# The fill must come from the layout that is timed: the GDS stage's stamp
# holds the checksum of the DEF that it was made from.
$(fill_timing_squares): $(FILL_TIMING_GDS) $(fill_timing_design) $(FILL_TIMING_MAP)
	@mkdir -p $(@D)
	@test -f $(FILL_TIMING_GDS) || { echo "fill-timing: no fill layout $(FILL_TIMING_GDS)"; exit 1; }
	@if [ -n "$(FILL_TIMING_STAMP)" ]; then \
	    sum=$$(sha256sum < $(FILL_TIMING_SOURCE)/dufur_chip.def | cut -d ' ' -f 1); \
	    grep -qs "^$$sum " $(FILL_TIMING_STAMP) || { echo "fill-timing: $(FILL_TIMING_GDS) was not made from $(FILL_TIMING_SOURCE)/dufur_chip.def"; exit 1; }; \
	fi
	python3 -c "$$fill_timing_dump" $(FILL_TIMING_GDS) $(FILL_TIMING_MAP) dufur_chip $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The session must end on its last line, since a tool that stops in a
# script may still exit with 0
$(FILL_TIMING_BUILD)/fill_timing_%.rpt: $(fill_timing_design) $(fill_timing_squares) $(FILL_TIMING_BUILD)/settings \
                                        flow/fill_timing.tcl constraints/dufur_func.sdc constraints/dufur_shift.sdc
	rm -f $@.new
	FILL_TIMING_CORNER=$* FILL_TIMING_DESIGN=$(fill_timing_design) FILL_TIMING_SQUARES=$(fill_timing_squares) \
	    FILL_TIMING_MODELS="$(FILL_TIMING_MODELS)" FILL_TIMING_DEF=$(if $(filter slow,$*),$(FILL_TIMING_DEF)) FILL_TIMING_WORK=$(FILL_TIMING_BUILD)/work FILL_TIMING_REPORT=$@.new \
	    $(FILL_TIMING_RUN) flow/fill_timing.tcl > $(FILL_TIMING_BUILD)/fill_timing_$*.log 2>&1 \
	    || { tail -n 20 $(FILL_TIMING_BUILD)/fill_timing_$*.log; exit 1; }
	@grep -q '^fill_timing: report ' $(FILL_TIMING_BUILD)/fill_timing_$*.log && test -s $@.new \
	    || { tail -n 20 $(FILL_TIMING_BUILD)/fill_timing_$*.log; echo "fill-timing: the $* session did not finish"; exit 1; }
	mv $@.new $@

# ----------------------------------------------------------------------------
# Sign-off slack with grounded fill
# ----------------------------------------------------------------------------

# The sign-off command's own slack check on the final layout with its fill
# written into the DEF as grounded metal. Its extraction reads the layout
# slower than the flow's, so every level is judged here as well as by
# fill-timing.
FILL_SLACK_BUILD ?= $(or $(BUILD),build)/fill_slack

.PHONY: fill-slack

fill-slack:
	rm -rf $(FILL_SLACK_BUILD)/flow $(FILL_SLACK_BUILD)/signoff
	mkdir -p $(FILL_SLACK_BUILD)/flow/final $(FILL_SLACK_BUILD)/flow/synth
	$(MAKE) fill-timing FILL_TIMING_BUILD=$(FILL_SLACK_BUILD)/fill_timing FILL_TIMING_DEF=$(FILL_SLACK_BUILD)/flow/final/dufur_chip.def
	test -s $(FILL_SLACK_BUILD)/flow/final/dufur_chip.def
	grep -q '^ *- fill_ground' $(FILL_SLACK_BUILD)/flow/final/dufur_chip.def
	ln -s $(abspath $(FILL_TIMING_SOURCE))/dufur_chip.gds $(FILL_SLACK_BUILD)/flow/final/dufur_chip.gds
	ln -s $(abspath $(FILL_TIMING_SOURCE))/../synth/dufur_chip.v $(FILL_SLACK_BUILD)/flow/synth/dufur_chip.v
	signoff run signoff/$(LEVEL).toml --only slack -D flow=$(FILL_SLACK_BUILD)/flow -j 4 --out $(FILL_SLACK_BUILD)/signoff \
	    | tee $(FILL_SLACK_BUILD)/signoff.log
	grep -q '^PASS  slack' $(FILL_SLACK_BUILD)/signoff.log
