BUILD ?= build/bzura
THREADS ?= 4
OPENROAD ?= openroad

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/settings_back.tcl constraints/bzura_func.sdc tools/tools.mk
FLOW_BACK := $(FLOW_COMMON)

.PHONY: synth floorplan place cts groute route final eco gds check-floorplan own-checks check-clock check-gating check-slvt check-power clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
groute: $(BUILD)/4_groute.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
eco: $(BUILD)/eco/7_eco.odb

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and changes only when one of them does,
# so a stage is redone on a change of content, never of a date alone.
# $(call stamp,NAME,FILES,SETTINGS)
# Each make writes a file of its own first, so that two runs in one checkout cannot mix their stamps.
define stamp
$(BUILD)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { md5sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl constraints/bzura_func.sdc tools/tools.mk,$(call synth_run)))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON),$(call pnr_run,flow/floorplan.tcl)))
$(eval $(call stamp,place,$(BUILD)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/layout_image.tcl $(FLOW_COMMON),$(call pnr_run,flow/place.tcl)))
$(eval $(call stamp,cts,$(BUILD)/2_place.odb flow/cts.tcl $(FLOW_BACK),$(call pnr_run,flow/cts.tcl)))
$(eval $(call stamp,groute,$(BUILD)/3_cts.odb flow/groute.tcl $(FLOW_BACK),$(call pnr_run,flow/groute.tcl)))
$(eval $(call stamp,route,$(BUILD)/4_groute.odb flow/route.tcl $(FLOW_BACK),$(call pnr_run,flow/route.tcl)))
$(eval $(call stamp,final,$(BUILD)/5_route.odb flow/final.tcl $(FLOW_BACK),$(call pnr_run,flow/final.tcl)))
$(eval $(call stamp,eco,$(BUILD)/6_final.odb flow/eco.tcl $(FLOW_BACK),$(call pnr_run,flow/eco.tcl)))

# STAGES
# $(call run_logged,LOG,COMMAND)
run_logged = mkdir -p $(BUILD)/logs && ( $(2) ) > $(BUILD)/logs/$(1).log 2>&1 \
	|| { tail -n 40 $(BUILD)/logs/$(1).log; exit 1; }

$(BUILD)/synth.v: $(BUILD)/stamps/synth.md5
	$(call run_logged,synth,$(call synth_run))

$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/floorplan.md5
	$(call run_logged,1_floorplan,$(call pnr_run,flow/floorplan.tcl))

$(BUILD)/2_place.odb: $(BUILD)/stamps/place.md5
	$(call run_logged,2_place,$(call pnr_run,flow/place.tcl))
	$(call run_logged,2_place_image,DEF=$(BUILD)/2_place.def IMAGE=$(BUILD)/reports/2_place.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/layout_image.tcl)

$(BUILD)/3_cts.odb: $(BUILD)/stamps/cts.md5
	$(call run_logged,3_cts,$(call pnr_run,flow/cts.tcl))

$(BUILD)/4_groute.odb: $(BUILD)/stamps/groute.md5
	$(call run_logged,4_groute,$(call pnr_run,flow/groute.tcl))

$(BUILD)/5_route.odb: $(BUILD)/stamps/route.md5
	$(call run_logged,5_route,$(call pnr_run,flow/route.tcl))

$(BUILD)/6_final.odb: $(BUILD)/stamps/final.md5
	$(call run_logged,6_final,$(call pnr_run,flow/final.tcl))

# The ECO stage repairs what the final extraction still misses, on the routed database, and
# leaves a design that meets unchanged. Its views are the ones handed on.
$(BUILD)/eco/7_eco.odb: $(BUILD)/stamps/eco.md5
	$(call run_logged,7_eco,$(call pnr_run,flow/eco.tcl))

# GDS
# The SRAM cells stay empty in the GDS, because the kit ships abstracts only.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_128x64 fakeram7_64x28 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/eco/7_eco.odb flow/gds.py
	$(call run_logged,gds,$(PYTHON_EXE) flow/gds.py --def $(BUILD)/eco/eco.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)))

# CHECKS
check-floorplan: $(BUILD)/eco/7_eco.odb
	STAGE=floorplan DEF=$(BUILD)/1_floorplan.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(BUILD)/logs/check_floorplan.log 2>&1 || { grep -E 'MISS|Error' $(BUILD)/logs/check_floorplan.log; exit 1; }
	STAGE=place DEF=$(BUILD)/2_place.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(BUILD)/logs/check_place.log 2>&1 || { grep -E 'MISS|Error' $(BUILD)/logs/check_place.log; exit 1; }
	STAGE=routed DEF=$(BUILD)/eco/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(BUILD)/logs/check_routed_outline.log 2>&1 || { grep -E 'MISS|Error' $(BUILD)/logs/check_routed_outline.log; exit 1; }
	@grep -h '^ok\|^chain\|check:' $(BUILD)/logs/check_floorplan.log $(BUILD)/logs/check_place.log \
		$(BUILD)/logs/check_routed_outline.log

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth.v

# VERIFICATION
BENCH_RUNS := workload empty onejet collide protocol reload ringreset corereset fiforeset random powerup lateclock
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/bzura.toml
SIGNOFF_JOBS ?= 8

.PHONY: bench cases xcheck ci ci-function ci-early picture signoff release10-signoff

bench:
	BUILD=build/bench tb/run_bench.sh $(BENCH_RUNS)

cases:
	python3 model/check_model.py
	python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat tests/cases

xcheck:
	tools/xcheck.sh

# CONTINUOUS INTEGRATION
# Each sign-off run gets its own folder, because a run empties its folder first.
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

ci-early: $(BUILD)/2_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def --out build/signoff/ci-early

# The model checks and the generated cases of the RTL, ECO 1 and ECO 2 are compared with the committed
# ones. Then, side by side, sign-off's function checks on the delivered part's configuration (ECO 2's
# patched RTL, bench and cases), and its layout from synthesis through the spare stage with sign-off's
# early check, the routed flow gate, the floorplan check and its fault, the proof against the RTL, and
# the hand-off views with their read-back, and the power-up cases from random start states on the RTL
# and on the routed netlist. Releases 1.0 to 4.1 are not built (see SIGN-OFF).
CI_SIGNOFF_JOBS ?= 4
ci: cases eco1-cases eco2-cases
	$(MAKE) -j 3 -O SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) ci-ns-function ci-ns-layout ci-ns-views powerup-replay \
		ns-netlist-replay

ci-layouts: check-floorplan ci-early check-routed equiv eco1-check-routed spare-check-routed ci-spare-frozen \
	eco2-check-routed ci-eco2-frozen eco2-equiv eco2-layer-diff

# PICTURE
# The README's picture, from the newest layout; committed with this rule as its generator.
PICTURE_DEF ?= $(BUILD)/2_place.def
picture:
	DEF=$(PICTURE_DEF) IMAGE=$(BUILD)/reports/picture.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/layout_image.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/reports/picture.png -resize 50% doc/layout.png

# OWN CHECKS
# Targets that sign-off does not measure, on the layout after the ECO stage
check-clock: $(BUILD)/eco/7_eco.odb
	DEF=$(BUILD)/eco/eco.def SPEF=$(BUILD)/eco/eco_slow.spef $(OPENROAD) -no_init -exit scripts/clock_insertion.tcl

check-gating: $(BUILD)/eco/7_eco.odb
	python3 scripts/gated_share.py $(BUILD)/eco/eco.v

check-slvt: $(BUILD)/eco/7_eco.odb
	python3 scripts/slvt_share.py $(BUILD)/eco/eco.v

check-power: $(BUILD)/eco/7_eco.odb
	NETLIST=$(BUILD)/eco/eco.v ACTIVITY_DIR=$(BUILD)/activity VERILATE="$(SIM_VERILATE)" scripts/activity.sh
	DEF=$(BUILD)/eco/eco.def SPEF=$(BUILD)/eco/eco_slow.spef ACTIVITY_DIR=$(BUILD)/activity \
		$(OPENROAD) -no_init -exit scripts/power_ratio.tcl

own-checks: check-clock check-gating check-slvt check-power xcheck equiv scan-shift

# SIGN-OFF
# The delivered part, release 4.2 (bzura_ns, the north-south outline), from the clean build to GDS, its
# sign-off run under the release bars, its own checks, and its views with their read-back. A failing
# run or check is written down and the rest go on, and the target fails at the end.
# Releases 1.0 to 4.0 were laid out from the RTL before the reset mend, so their runs, checks and
# layout targets below build those releases only at commit 320313b. At later commits they build new
# layouts that no configuration signs off, and neither this target nor CI runs them. The targets of
# the derivative build release 4.1 at commit 6116391 and release 4.2 after it.
SIGNOFF_RELEASE ?= --release
SIGNOFF_STATUS := build/signoff/status

.PHONY: signoff-run-bzura signoff-run-eco1 signoff-run-spare signoff-run-eco2 signoff-run-fast signoff-run-lp \
	signoff-run-ns signoff-checks-bzura signoff-checks-eco1 signoff-checks-spare signoff-checks-eco2 \
	signoff-checks-fast signoff-checks-lp signoff-checks-ns

signoff:
	$(MAKE) eco2-cases ns-gds
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) signoff-checks-ns
	@failed=$$(cat $(SIGNOFF_STATUS)/*.failed 2>/dev/null); \
	if [ -n "$$failed" ]; then echo "signoff: failed:"; echo "$$failed"; exit 1; fi; \
	echo "signoff: every sign-off run and own check passed"

# $(call signoff_mark,TEXT): the recipe line's failure, written down
signoff_mark = || echo "$(1)" > $(SIGNOFF_STATUS)/$@.failed

signoff-run-bzura:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura $(call signoff_mark,bzura sign-off run)

signoff-run-eco1: | signoff-run-bzura
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura_eco1 $(call signoff_mark,bzura_eco1 sign-off run)

signoff-run-spare: | signoff-run-eco1
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura_spare $(call signoff_mark,bzura_spare sign-off run)

signoff-run-eco2: | signoff-run-spare
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura_eco2 \
		$(call signoff_mark,bzura_eco2 sign-off run)

signoff-run-fast: | signoff-run-eco2
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura_fast \
		$(call signoff_mark,bzura_fast sign-off run)

signoff-run-lp: | signoff-run-fast
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura_lp \
		$(call signoff_mark,bzura_lp sign-off run)

signoff-run-ns:
	$(SIGNOFF) run $(NS_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) --out build/signoff/bzura_ns \
		$(call signoff_mark,bzura_ns sign-off run $(SIGNOFF_RELEASE))

signoff-checks-bzura: | signoff-run-bzura
	$(MAKE) -k own-checks $(call signoff_mark,release 1.0 own checks)

signoff-checks-eco1: | signoff-run-eco1
	$(MAKE) -k eco1-own-checks $(call signoff_mark,release 1.1 own checks)

signoff-checks-spare: | signoff-run-spare
	$(MAKE) -k spare-own-checks $(call signoff_mark,release 1.2 own checks)

signoff-checks-eco2: | signoff-run-eco2
	$(MAKE) -k eco2-own-checks $(call signoff_mark,release 1.3 own checks)

signoff-checks-fast: | signoff-run-fast
	$(MAKE) -k fast-own-checks $(call signoff_mark,release 2.1 own checks)

signoff-checks-lp: | signoff-run-lp
	$(MAKE) -k lp-own-checks $(call signoff_mark,release 3.0 own checks)

signoff-checks-ns: | signoff-run-ns
	$(MAKE) -k ns-own-checks $(call signoff_mark,release 4.2 own checks)
	$(MAKE) ns-views ns-read-views $(call signoff_mark,release 4.2 views and their read-back)

release10-signoff: $(BUILD)/final.gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura || status=1; \
	$(MAKE) -k own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "release10-signoff: the sign-off run or an own check failed, see above"; fi; \
	exit $$status

# EQUIVALENCE AND SCAN
.PHONY: equiv scan-shift

equiv: $(BUILD)/eco/7_eco.odb
	NETLIST=$(BUILD)/eco/eco.v SYNTH_NETLIST=$(BUILD)/synth.v EQUIV_DIR=$(BUILD)/equiv THREADS=$(THREADS) tools/equiv.sh

scan-shift: $(BUILD)/eco/7_eco.odb
	NETLIST=$(BUILD)/eco/eco.v CHAINS=$(BUILD)/reports/scan_chains.txt SCAN_DIR=$(BUILD)/scan_shift tools/scan_shift.sh

# HAND-OFF VIEWS
# Each timing model and each SDC with resolved port delays is written in a session of its own corner
VIEWS := $(BUILD)/views
.PHONY: views read-views check-routed

views: $(BUILD)/final.gds
	rm -rf $(VIEWS)
	$(call run_logged,views_lef,$(call pnr_run,flow/views.tcl))
	$(call run_logged,views_ss,CORNER=slow $(call pnr_run,flow/views_timing.tcl))
	$(call run_logged,views_ff,CORNER=fast $(call pnr_run,flow/views_timing.tcl))
	$(call run_logged,views_sdc_func_ss,CORNER=slow MODE=func $(call pnr_run,flow/views_sdc.tcl))
	$(call run_logged,views_sdc_shift_ss,CORNER=slow MODE=shift $(call pnr_run,flow/views_sdc.tcl))
	$(call run_logged,views_sdc_func_ff,CORNER=fast MODE=func $(call pnr_run,flow/views_sdc.tcl))
	$(call run_logged,views_sdc_shift_ff,CORNER=fast MODE=shift $(call pnr_run,flow/views_sdc.tcl))
	cp $(BUILD)/eco/eco_slow.spef $(VIEWS)/bzura_ss.spef
	cp $(BUILD)/eco/eco_fast.spef $(VIEWS)/bzura_ff.spef
	cp $(BUILD)/final.gds $(VIEWS)/bzura.gds

# Each view read back once in a fresh session, the timing against the netlist at each corner.
# $(call read_view,LOG,SETTINGS)
READBACK := $(BUILD)/readback
read_view = VIEWS=$(VIEWS) READBACK=$(READBACK) $(2) $(call pnr_run,scripts/read_views.tcl) \
	> $(READBACK)/$(1).log 2>&1; status=$$?; grep -E '^(ok|FAIL|read_views|  )' $(READBACK)/$(1).log; exit $$status

# The last line holds the resolved SDC to the constraints it came from, which it may never beat.
# $(call read_corner,CORNER)
define read_corner
$(call read_view,shift_$(1),STEP=netlist CORNER=$(1) SDC=$(VIEWS)/bzura_shift_$(1).sdc)
$(call read_view,netlist_$(1),STEP=netlist CORNER=$(1) TABLE=$(READBACK)/netlist_$(1).txt)
$(call read_view,model_$(1),STEP=model CORNER=$(1) TABLE=$(READBACK)/model_$(1).txt REFERENCE=$(READBACK)/netlist_$(1).txt)
$(call read_view,source_$(1),STEP=netlist CORNER=$(1) SDC=constraints/bzura_func.sdc COMPARE=not_below REFERENCE=$(READBACK)/netlist_$(1).txt)
endef

read-views:
	mkdir -p $(READBACK)
	$(PYTHON_EXE) scripts/read_gds.py --gds $(VIEWS)/bzura.gds --lef $(VIEWS)/bzura.lef
	$(call read_view,lef,STEP=lef)
	$(call read_view,pg,STEP=pg)
	$(call read_corner,ss)
	$(call read_corner,ff)

# ROUTED FLOW GATE
# Items listed in signoff/pending as bzura:flow:ITEM are printed as known and do not fail
check-routed: $(BUILD)/eco/7_eco.odb
	mkdir -p $(BUILD)/reports
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(OPENROAD) -no_init -exit scripts/check_routed.tcl \
		> $(BUILD)/reports/check_routed.log 2>&1; \
		grep -E '^(ok|KNOWN|MISS|check_routed):' $(BUILD)/reports/check_routed.log > $(BUILD)/reports/check_routed.rpt; \
		cat $(BUILD)/reports/check_routed.rpt; grep -q '^check_routed: PASS' $(BUILD)/reports/check_routed.rpt

# ECO 1
# A score word for every jet slot of an open event, made on release 1.0's routed database. The RTL,
# model and testbench changes are patches applied to a copy, so release 1.0 builds as before.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch
ECO1_CONFIG := signoff/bzura_eco1.toml
ECO1_COPIED := rtl tb model constraints tools scripts design.json
ECO1_INPUTS := $(RTL) $(wildcard tb/*.sv tb/*.sh tb/models/* model/*.py constraints/*.sdc tools/* scripts/*) design.json
ECO1_LAYOUT := $(ECO1)/layout
ECO1_ABS := $(abspath $(ECO1))
ECO1_RUNS := $(BENCH_RUNS) relock2 relockempty resetevent samecrossing afterclose supersede relockedge resetedge \
	zeroscore framing edges

.PHONY: eco1 eco1-src eco1-cases eco1-bench eco1-synth eco1-layout eco1-gds eco1-signoff eco1-own-checks \
	eco1-views eco1-read-views eco1-abstract-diff eco1-check-routed ci-eco1-function ci-layouts

# $(call eco1_stamp,NAME,FILES,SETTINGS)
define eco1_stamp
$(ECO1)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { md5sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call eco1_stamp,src,$(ECO1_INPUTS) $(ECO1_PATCHES),$(ECO1_COPIED)))
$(eval $(call eco1_stamp,synth,$(RTL) eco/eco1_rtl.patch tools/synth.tcl constraints/bzura_func.sdc tools/tools.mk,$(call synth_in,synth)))
$(eval $(call eco1_stamp,layout,$(BUILD)/eco/7_eco.odb $(BUILD)/reports/scan_chains.txt flow/eco1.tcl $(FLOW_BACK),$(call pnr_run,flow/eco1.tcl)))

# The chain list is written by the placement stage
$(BUILD)/reports/scan_chains.txt: $(BUILD)/2_place.odb ;

# COPY
# The tests folder is shared, because the patched bench reads its cases from tests/cases/eco1
eco1-src: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(ECO1)/stamps/src.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	ln -s $(CURDIR)/tests $(ECO1_SRC)/tests
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

eco1-cases: $(ECO1_SRC)/.patched
	cd $(ECO1_SRC) && python3 model/check_model.py
	cd $(ECO1_SRC) && python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat tests/cases/eco1
	test -z "$$(git status --porcelain tests/cases/eco1)"

eco1-bench: $(ECO1_SRC)/.patched
	cd $(ECO1_SRC) && BUILD=$(abspath $(ECO1)/bench) tb/run_bench.sh $(ECO1_RUNS)

# SYNTHESIS
# The patched RTL synthesized as release 1.0 was, for the equivalence proof of the edited netlist
eco1-synth: $(ECO1)/synth/synth.v

$(ECO1)/synth/synth.v: $(ECO1)/stamps/synth.md5 | $(ECO1_SRC)/.patched
	$(call run_logged,eco1_synth,cd $(ECO1_SRC) && $(call synth_in,$(ECO1_ABS)/synth))

# LAYOUT
eco1-layout: $(ECO1_LAYOUT)/7_eco.odb

$(ECO1_LAYOUT)/7_eco.odb: $(ECO1)/stamps/layout.md5
	$(call run_logged,eco1_layout,ECO1_DIR=$(ECO1_LAYOUT) $(call pnr_run,flow/eco1.tcl))

eco1-gds: $(ECO1)/final.gds

$(ECO1)/final.gds: $(ECO1_LAYOUT)/7_eco.odb flow/gds.py
	$(call run_logged,eco1_gds,$(PYTHON_EXE) flow/gds.py --def $(ECO1_LAYOUT)/eco.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)))

# CHECKS
# The same own checks as release 1.0, on the ECO's layout, with the patched bench and RTL
eco1-own-checks: $(ECO1_LAYOUT)/7_eco.odb $(ECO1)/synth/synth.v
	@status=0; \
	DEF=$(ECO1_LAYOUT)/eco.def SPEF=$(ECO1_LAYOUT)/eco_slow.spef $(OPENROAD) -no_init -exit \
		scripts/clock_insertion.tcl || status=1; \
	python3 scripts/gated_share.py $(ECO1_LAYOUT)/eco.v || status=1; \
	python3 scripts/slvt_share.py $(ECO1_LAYOUT)/eco.v || status=1; \
	{ NETLIST=$(ECO1_ABS)/layout/eco.v ACTIVITY_DIR=$(ECO1_ABS)/activity VERILATE="$(SIM_VERILATE)" \
		$(ECO1_SRC)/scripts/activity.sh && \
	  DEF=$(ECO1_LAYOUT)/eco.def SPEF=$(ECO1_LAYOUT)/eco_slow.spef ACTIVITY_DIR=$(ECO1)/activity \
		$(OPENROAD) -no_init -exit scripts/power_ratio.tcl; } || status=1; \
	BUILD=$(ECO1_ABS)/xcheck $(ECO1_SRC)/tools/xcheck.sh || status=1; \
	NETLIST=$(ECO1_ABS)/layout/eco.v SYNTH_NETLIST=$(ECO1_ABS)/synth/synth.v EQUIV_DIR=$(ECO1_ABS)/equiv \
		THREADS=$(THREADS) $(ECO1_SRC)/tools/equiv.sh || status=1; \
	NETLIST=$(ECO1_ABS)/layout/eco.v CHAINS=$(ECO1_ABS)/layout/scan_chains.txt SCAN_DIR=$(ECO1_ABS)/scan_shift \
		$(ECO1_SRC)/tools/scan_shift.sh || status=1; \
	STAGE=routed DEF=$(ECO1_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(ECO1)/check_routed_outline.log 2>&1 || status=1; \
	grep -h '^ok\|check:\|MISS' $(ECO1)/check_routed_outline.log; \
	if [ $$status -ne 0 ]; then echo "eco1-own-checks: a check failed, see above"; fi; \
	exit $$status

# SIGN-OFF
# Release 1.0 is built and judged first, as its database is the ECO's start
eco1-signoff: $(ECO1)/final.gds $(ECO1)/synth/synth.v
	@status=0; \
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura_eco1 || status=1; \
	$(MAKE) -k eco1-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "eco1-signoff: the sign-off run or an own check failed, see above"; fi; \
	exit $$status

ci-eco1-function: $(ECO1_SRC)/.patched
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-eco1-function

# HAND-OFF VIEWS
ECO1_VIEWS := $(ECO1)/views
eco1-views: $(ECO1)/final.gds
	rm -rf $(ECO1_VIEWS)
	$(call run_logged,eco1_views_lef,ECO_DIR=$(ECO1_LAYOUT) $(call pnr_run_in,$(ECO1),flow/views.tcl))
	$(call run_logged,eco1_views_ss,ECO_DIR=$(ECO1_LAYOUT) CORNER=slow $(call pnr_run_in,$(ECO1),flow/views_timing.tcl))
	$(call run_logged,eco1_views_ff,ECO_DIR=$(ECO1_LAYOUT) CORNER=fast $(call pnr_run_in,$(ECO1),flow/views_timing.tcl))
	$(call run_logged,eco1_views_sdc_func_ss,ECO_DIR=$(ECO1_LAYOUT) CORNER=slow MODE=func $(call pnr_run_in,$(ECO1),flow/views_sdc.tcl))
	$(call run_logged,eco1_views_sdc_shift_ss,ECO_DIR=$(ECO1_LAYOUT) CORNER=slow MODE=shift $(call pnr_run_in,$(ECO1),flow/views_sdc.tcl))
	$(call run_logged,eco1_views_sdc_func_ff,ECO_DIR=$(ECO1_LAYOUT) CORNER=fast MODE=func $(call pnr_run_in,$(ECO1),flow/views_sdc.tcl))
	$(call run_logged,eco1_views_sdc_shift_ff,ECO_DIR=$(ECO1_LAYOUT) CORNER=fast MODE=shift $(call pnr_run_in,$(ECO1),flow/views_sdc.tcl))
	cp $(ECO1_LAYOUT)/eco_slow.spef $(ECO1_VIEWS)/bzura_ss.spef
	cp $(ECO1_LAYOUT)/eco_fast.spef $(ECO1_VIEWS)/bzura_ff.spef
	cp $(ECO1)/final.gds $(ECO1_VIEWS)/bzura.gds

eco1-read-views:
	$(MAKE) read-views VIEWS=$(ECO1_VIEWS) READBACK=$(ECO1)/readback

# The abstract must keep release 1.0's outline and pins
eco1-abstract-diff:
	diff $(VIEWS)/bzura.lef $(ECO1_VIEWS)/bzura.lef > $(ECO1)/abstract.diff; status=$$?; \
	cat $(ECO1)/abstract.diff; test $$status -le 1

# The routed flow gate and the outline check, on the ECO's layout
eco1-check-routed: $(ECO1_LAYOUT)/7_eco.odb
	mkdir -p $(ECO1)/reports
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) DEF=$(ECO1_LAYOUT)/eco.def SPEF_SLOW=$(ECO1_LAYOUT)/eco_slow.spef \
		SPEF_FAST=$(ECO1_LAYOUT)/eco_fast.spef ECO_DRC=$(ECO1_LAYOUT)/eco1_drc.rpt \
		$(OPENROAD) -no_init -exit scripts/check_routed.tcl > $(ECO1)/reports/check_routed.log 2>&1; \
		grep -E '^(ok|KNOWN|MISS|check_routed):' $(ECO1)/reports/check_routed.log > $(ECO1)/reports/check_routed.rpt; \
		cat $(ECO1)/reports/check_routed.rpt; grep -q '^check_routed: PASS' $(ECO1)/reports/check_routed.rpt
	STAGE=routed DEF=$(ECO1_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(ECO1)/reports/check_routed_outline.log 2>&1 || { grep -E 'MISS|Error' $(ECO1)/reports/check_routed_outline.log; exit 1; }
	@grep -h '^ok\|check:' $(ECO1)/reports/check_routed_outline.log

eco1: eco1-cases eco1-layout eco1-gds eco1-signoff

# SPARE CELLS (RELEASE 1.2)
# Groups of spare cells on filler sites of ECO 1's routed layout, the base for metal-only fixes.
# The function is ECO 1's, so the patched copy, its synthesis and its bench serve here too.
SPARE := build/spare
SPARE_LAYOUT := $(SPARE)/layout
SPARE_ABS := $(abspath $(SPARE))
SPARE_CONFIG := signoff/bzura_spare.toml
SPARE_VIEWS := $(SPARE)/views

.PHONY: spare spare-layout spare-gds spare-map spare-picture spare-reach spare-own-checks spare-signoff spare-views \
	spare-read-views spare-abstract-diff spare-check-routed ci-spare-frozen

# $(call spare_stamp,NAME,FILES,SETTINGS)
define spare_stamp
$(SPARE)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { md5sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call spare_stamp,layout,$(ECO1_LAYOUT)/7_eco.odb $(ECO1_LAYOUT)/scan_chains.txt flow/spare.tcl $(FLOW_BACK),$(call pnr_run,flow/spare.tcl)))

# The chain list is written by ECO 1's stage
$(ECO1_LAYOUT)/scan_chains.txt: $(ECO1_LAYOUT)/7_eco.odb ;

spare-layout: $(SPARE_LAYOUT)/7_eco.odb

$(SPARE_LAYOUT)/7_eco.odb: $(SPARE)/stamps/layout.md5
	$(call run_logged,spare_layout,START_DIR=$(ECO1_LAYOUT) SPARE_DIR=$(SPARE_LAYOUT) $(call pnr_run,flow/spare.tcl))

spare-gds: $(SPARE)/final.gds

$(SPARE)/final.gds: $(SPARE_LAYOUT)/7_eco.odb flow/gds.py
	$(call run_logged,spare_gds,$(PYTHON_EXE) flow/gds.py --def $(SPARE_LAYOUT)/eco.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)))

# The map is committed, so that a fix can be planned without a build
spare-map: $(SPARE_LAYOUT)/7_eco.odb
	python3 scripts/spares.py map $(SPARE_LAYOUT)/eco.def doc/spare_map.txt

# The groups highlighted on the cells, committed with this rule as its generator
spare-picture: $(SPARE_LAYOUT)/7_eco.odb
	mkdir -p $(SPARE)/reports
	DEF=$(SPARE_LAYOUT)/eco.def IMAGE=$(SPARE)/reports/spares.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/spare_image.tcl > $(SPARE)/reports/spare_picture.log 2>&1
	convert $(SPARE)/reports/spares.png -resize 50% doc/spare_map.png

spare-reach: $(SPARE_LAYOUT)/7_eco.odb
	python3 scripts/spares.py reach $(SPARE_LAYOUT)/eco.def

# CHECKS
# Release 1.1's own checks on the spare base, against the same targets and on the same activity runs
spare-own-checks: $(SPARE_LAYOUT)/7_eco.odb $(ECO1)/synth/synth.v $(ECO1_SRC)/.patched
	@status=0; \
	DEF=$(SPARE_LAYOUT)/eco.def SPEF=$(SPARE_LAYOUT)/eco_slow.spef $(OPENROAD) -no_init -exit \
		scripts/clock_insertion.tcl || status=1; \
	python3 scripts/gated_share.py $(SPARE_LAYOUT)/eco.v || status=1; \
	python3 scripts/slvt_share.py $(SPARE_LAYOUT)/eco.v || status=1; \
	{ NETLIST=$(SPARE_ABS)/layout/eco.v ACTIVITY_DIR=$(SPARE_ABS)/activity VERILATE="$(SIM_VERILATE)" \
		$(ECO1_SRC)/scripts/activity.sh && \
	  DEF=$(SPARE_LAYOUT)/eco.def SPEF=$(SPARE_LAYOUT)/eco_slow.spef ACTIVITY_DIR=$(SPARE)/activity \
		$(OPENROAD) -no_init -exit scripts/power_ratio.tcl; } || status=1; \
	BUILD=$(SPARE_ABS)/xcheck $(ECO1_SRC)/tools/xcheck.sh || status=1; \
	NETLIST=$(SPARE_ABS)/layout/eco.v SYNTH_NETLIST=$(ECO1_ABS)/synth/synth.v EQUIV_DIR=$(SPARE_ABS)/equiv \
		THREADS=$(THREADS) $(ECO1_SRC)/tools/equiv.sh || status=1; \
	NETLIST=$(SPARE_ABS)/layout/eco.v CHAINS=$(SPARE_ABS)/layout/scan_chains.txt SCAN_DIR=$(SPARE_ABS)/scan_shift \
		$(ECO1_SRC)/tools/scan_shift.sh || status=1; \
	STAGE=routed DEF=$(SPARE_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(SPARE)/check_routed_outline.log 2>&1 || status=1; \
	grep -h '^ok\|check:\|MISS' $(SPARE)/check_routed_outline.log; \
	python3 scripts/spares.py reach $(SPARE_LAYOUT)/eco.def || status=1; \
	if [ $$status -ne 0 ]; then echo "spare-own-checks: a check failed, see above"; fi; \
	exit $$status

# SIGN-OFF
spare-signoff: $(SPARE)/final.gds $(ECO1)/synth/synth.v $(ECO1_SRC)/.patched
	@status=0; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/bzura_spare || status=1; \
	$(MAKE) -k spare-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "spare-signoff: the sign-off run or an own check failed, see above"; fi; \
	exit $$status

# What the spare stage may change, judged by sign-off on the routed layout alone. The goals wait for
# the whole run, because the locked ones need the bench and the placement.
ci-spare-frozen: $(SPARE_LAYOUT)/7_eco.odb
	$(SIGNOFF) run $(SPARE_CONFIG) --only frozen --out build/signoff/ci-spare-frozen

# HAND-OFF VIEWS
spare-views: $(SPARE)/final.gds
	rm -rf $(SPARE_VIEWS)
	$(call run_logged,spare_views_lef,ECO_DIR=$(SPARE_LAYOUT) $(call pnr_run_in,$(SPARE),flow/views.tcl))
	$(call run_logged,spare_views_ss,ECO_DIR=$(SPARE_LAYOUT) CORNER=slow $(call pnr_run_in,$(SPARE),flow/views_timing.tcl))
	$(call run_logged,spare_views_ff,ECO_DIR=$(SPARE_LAYOUT) CORNER=fast $(call pnr_run_in,$(SPARE),flow/views_timing.tcl))
	$(call run_logged,spare_views_sdc_func_ss,ECO_DIR=$(SPARE_LAYOUT) CORNER=slow MODE=func $(call pnr_run_in,$(SPARE),flow/views_sdc.tcl))
	$(call run_logged,spare_views_sdc_shift_ss,ECO_DIR=$(SPARE_LAYOUT) CORNER=slow MODE=shift $(call pnr_run_in,$(SPARE),flow/views_sdc.tcl))
	$(call run_logged,spare_views_sdc_func_ff,ECO_DIR=$(SPARE_LAYOUT) CORNER=fast MODE=func $(call pnr_run_in,$(SPARE),flow/views_sdc.tcl))
	$(call run_logged,spare_views_sdc_shift_ff,ECO_DIR=$(SPARE_LAYOUT) CORNER=fast MODE=shift $(call pnr_run_in,$(SPARE),flow/views_sdc.tcl))
	cp $(SPARE_LAYOUT)/eco_slow.spef $(SPARE_VIEWS)/bzura_ss.spef
	cp $(SPARE_LAYOUT)/eco_fast.spef $(SPARE_VIEWS)/bzura_ff.spef
	cp $(SPARE)/final.gds $(SPARE_VIEWS)/bzura.gds

spare-read-views:
	$(MAKE) read-views VIEWS=$(SPARE_VIEWS) READBACK=$(SPARE)/readback

# The abstract must be release 1.1's file
spare-abstract-diff:
	diff $(ECO1_VIEWS)/bzura.lef $(SPARE_VIEWS)/bzura.lef > $(SPARE)/abstract.diff; status=$$?; \
	cat $(SPARE)/abstract.diff; \
	if [ $$status -eq 0 ]; then echo "spare-abstract-diff: bzura.lef equals release 1.1's"; \
	else echo "spare-abstract-diff: FAIL bzura.lef differs from release 1.1's"; exit 1; fi

# The routed flow gate and the outline check, on the spare base
spare-check-routed: $(SPARE_LAYOUT)/7_eco.odb
	mkdir -p $(SPARE)/reports
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) DEF=$(SPARE_LAYOUT)/eco.def SPEF_SLOW=$(SPARE_LAYOUT)/eco_slow.spef \
		SPEF_FAST=$(SPARE_LAYOUT)/eco_fast.spef ECO_DRC=$(SPARE_LAYOUT)/spare_drc.rpt \
		$(OPENROAD) -no_init -exit scripts/check_routed.tcl > $(SPARE)/reports/check_routed.log 2>&1; \
		grep -E '^(ok|KNOWN|MISS|check_routed):' $(SPARE)/reports/check_routed.log > $(SPARE)/reports/check_routed.rpt; \
		cat $(SPARE)/reports/check_routed.rpt; grep -q '^check_routed: PASS' $(SPARE)/reports/check_routed.rpt
	STAGE=routed DEF=$(SPARE_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(SPARE)/reports/check_routed_outline.log 2>&1 || { grep -E 'MISS|Error' $(SPARE)/reports/check_routed_outline.log; exit 1; }
	@grep -h '^ok\|check:' $(SPARE)/reports/check_routed_outline.log
	python3 scripts/spares.py reach $(SPARE_LAYOUT)/eco.def

# SPARE TRIAL
# A fix on the spare base in metal only, kept out of the release: two inverters of the central group
# in series ahead of one register input and its buffer ahead of another. The function is ECO 1's.
SPARE_TRIAL := build/spare_trial
SPARE_TRIAL_LAYOUT := $(SPARE_TRIAL)/layout
SPARE_TRIAL_CONFIG := signoff/bzura_spare_trial.toml

.PHONY: spare-trial spare-trial-gds spare-trial-signoff

spare-trial: $(SPARE_TRIAL_LAYOUT)/7_eco.odb

$(eval $(call spare_stamp,trial,$(SPARE_LAYOUT)/7_eco.odb flow/spare_trial.tcl $(FLOW_BACK),$(call pnr_run,flow/spare_trial.tcl)))

$(SPARE_TRIAL_LAYOUT)/7_eco.odb: $(SPARE)/stamps/trial.md5
	$(call run_logged,spare_trial,START_DIR=$(SPARE_LAYOUT) TRIAL_DIR=$(SPARE_TRIAL_LAYOUT) $(call pnr_run,flow/spare_trial.tcl))

spare-trial-gds: $(SPARE_TRIAL)/final.gds

$(SPARE_TRIAL)/final.gds: $(SPARE_TRIAL_LAYOUT)/7_eco.odb flow/gds.py
	$(call run_logged,spare_trial_gds,$(PYTHON_EXE) flow/gds.py --def $(SPARE_TRIAL_LAYOUT)/eco.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)))

# The checks that a metal-only change can break, with the bench and placement that the locked goals
# need. The trial's spare map goes to its build folder, because doc/spare_map.txt is the release's.
# Its reach is printed and not judged, since the limit is the spare base's and a fix uses spares up.
spare-trial-signoff: $(SPARE_TRIAL)/final.gds $(ECO1)/synth/synth.v $(ECO1_SRC)/.patched
	@status=0; \
	$(SIGNOFF) run $(SPARE_TRIAL_CONFIG) --only frozen,goals,bench,placement,routing,antenna,lvs,equiv,slack \
		-j $(SIGNOFF_JOBS) --out build/signoff/bzura_spare_trial || status=1; \
	python3 scripts/spares.py map $(SPARE_TRIAL_LAYOUT)/eco.def $(SPARE_TRIAL)/spare_map.txt || status=1; \
	python3 scripts/spares.py reach $(SPARE_TRIAL_LAYOUT)/eco.def; \
	if [ $$status -ne 0 ]; then echo "spare-trial-signoff: the sign-off run or the map failed, see above"; fi; \
	exit $$status

spare: eco1-cases spare-layout spare-gds spare-signoff

# ECO 2
# A score that would leave as -512 leaves as -511, on top of ECO 1. The RTL, model and testbench
# changes are patches applied after ECO 1's to a copy, and the cases are in tests/cases/eco2.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(wildcard eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_tb.patch)
ECO2_CONFIG := signoff/bzura_eco2.toml
ECO2_ABS := $(abspath $(ECO2))
ECO2_RUNS := $(ECO1_RUNS) symmetric saturatededge

.PHONY: eco2-src eco2-cases eco2-bench eco2-synth ci-eco2-function

# $(call eco2_stamp,NAME,FILES,SETTINGS)
define eco2_stamp
$(ECO2)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { md5sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call eco2_stamp,src,$(ECO1_INPUTS) $(ECO2_PATCHES),$(ECO1_COPIED)))
$(eval $(call eco2_stamp,synth,$(RTL) $(filter %_rtl.patch,$(ECO2_PATCHES)) tools/synth.tcl constraints/bzura_func.sdc tools/tools.mk,$(call synth_in,synth)))

# COPY
eco2-src: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: $(ECO2)/stamps/src.md5
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_COPIED) $(ECO2_SRC)/
	ln -s $(CURDIR)/tests $(ECO2_SRC)/tests
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# CASES AND BENCH
eco2-cases: $(ECO2_SRC)/.patched
	cd $(ECO2_SRC) && python3 model/check_model.py
	cd $(ECO2_SRC) && python3 model/gen_cases.py > /dev/null
	git diff --exit-code --stat tests/cases/eco2
	test -z "$$(git status --porcelain tests/cases/eco2)"

eco2-bench: $(ECO2_SRC)/.patched
	cd $(ECO2_SRC) && BUILD=$(abspath $(ECO2)/bench) tb/run_bench.sh $(ECO2_RUNS)

# SYNTHESIS
# The twice-patched RTL synthesized as release 1.0 was
eco2-synth: $(ECO2)/synth/synth.v

$(ECO2)/synth/synth.v: $(ECO2)/stamps/synth.md5 | $(ECO2_SRC)/.patched
	$(call run_logged,eco2_synth,cd $(ECO2_SRC) && $(call synth_in,$(ECO2_ABS)/synth))

# CONTINUOUS INTEGRATION
ci-eco2-function: $(ECO2_SRC)/.patched
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-eco2-function

# ECO 2 LAYOUT
# The fix in metal only on the spare base's routed database
ECO2_LAYOUT := $(ECO2)/layout
ECO2_VIEWS := $(ECO2)/views
ECO2_SIGNOFF_FLAGS ?=

.PHONY: eco2-layout eco2-gds eco2-map eco2-equiv eco2-layer-diff eco2-own-checks eco2-signoff eco2-views eco2-read-views eco2-abstract-diff \
	eco2-check-routed ci-eco2-frozen

$(eval $(call eco2_stamp,layout,$(SPARE_LAYOUT)/7_eco.odb $(SPARE_LAYOUT)/scan_chains.txt flow/eco2.tcl $(FLOW_BACK),$(call pnr_run,flow/eco2.tcl)))

# The chain list is the spare base's
$(SPARE_LAYOUT)/scan_chains.txt: $(SPARE_LAYOUT)/7_eco.odb ;

eco2-layout: $(ECO2_LAYOUT)/7_eco.odb

$(ECO2_LAYOUT)/7_eco.odb: $(ECO2)/stamps/layout.md5
	$(call run_logged,eco2_layout,START_DIR=$(SPARE_LAYOUT) ECO2_DIR=$(ECO2_LAYOUT) $(call pnr_run,flow/eco2.tcl))

eco2-gds: $(ECO2)/final.gds

$(ECO2)/final.gds: $(ECO2_LAYOUT)/7_eco.odb flow/gds.py
	$(call run_logged,eco2_gds,$(PYTHON_EXE) flow/gds.py --def $(ECO2_LAYOUT)/eco.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)))

# The spare map with ECO 2's spares marked, committed as the map of release 1.3. Reach is printed
# and not judged, because it is the spare base's property and a fix uses spares up.
eco2-map: $(ECO2_LAYOUT)/7_eco.odb
	python3 scripts/spares.py map $(ECO2_LAYOUT)/eco.def doc/spare_map_eco2.txt
	python3 scripts/spares.py reach $(ECO2_LAYOUT)/eco.def || true

# CHECKS
# Release 1.0's targets, on the same activity runs as release 1.2, with the twice-patched bench and RTL
eco2-own-checks: $(ECO2_LAYOUT)/7_eco.odb $(ECO2)/synth/synth.v $(ECO2_SRC)/.patched $(SPARE)/final.gds $(ECO2)/final.gds
	@status=0; \
	$(MAKE) eco2-layer-diff || status=1; \
	DEF=$(ECO2_LAYOUT)/eco.def SPEF=$(ECO2_LAYOUT)/eco_slow.spef $(OPENROAD) -no_init -exit \
		scripts/clock_insertion.tcl || status=1; \
	python3 scripts/gated_share.py $(ECO2_LAYOUT)/eco.v || status=1; \
	python3 scripts/slvt_share.py $(ECO2_LAYOUT)/eco.v || status=1; \
	{ NETLIST=$(ECO2_ABS)/layout/eco.v ACTIVITY_DIR=$(ECO2_ABS)/activity VERILATE="$(SIM_VERILATE)" \
		$(ECO1_SRC)/scripts/activity.sh && \
	  DEF=$(ECO2_LAYOUT)/eco.def SPEF=$(ECO2_LAYOUT)/eco_slow.spef ACTIVITY_DIR=$(ECO2)/activity \
		$(OPENROAD) -no_init -exit scripts/power_ratio.tcl; } || status=1; \
	BUILD=$(ECO2_ABS)/xcheck $(ECO2_SRC)/tools/xcheck.sh || status=1; \
	NETLIST=$(ECO2_ABS)/layout/eco.v BUILD=$(ECO2_ABS)/xcheck_netlist $(ECO2_SRC)/tools/xcheck.sh || status=1; \
	$(MAKE) eco2-equiv || status=1; \
	NETLIST=$(ECO2_ABS)/layout/eco.v CHAINS=$(ECO2_ABS)/layout/scan_chains.txt SCAN_DIR=$(ECO2_ABS)/scan_shift \
		$(ECO2_SRC)/tools/scan_shift.sh || status=1; \
	STAGE=routed DEF=$(ECO2_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(ECO2)/check_routed_outline.log 2>&1 || status=1; \
	grep -h '^ok\|check:\|MISS' $(ECO2)/check_routed_outline.log; \
	echo "eco2-own-checks: spare reach after the fix, printed and not judged:"; \
	python3 scripts/spares.py reach $(ECO2_LAYOUT)/eco.def; \
	if [ $$status -ne 0 ]; then echo "eco2-own-checks: a check failed, see above"; fi; \
	exit $$status

# ECO 2's routed netlist against the twice-patched RTL
eco2-equiv: $(ECO2_LAYOUT)/7_eco.odb $(ECO2)/synth/synth.v $(ECO2_SRC)/.patched
	NETLIST=$(ECO2_ABS)/layout/eco.v SYNTH_NETLIST=$(ECO2_ABS)/synth/synth.v EQUIV_DIR=$(ECO2_ABS)/equiv \
		THREADS=$(THREADS) $(ECO2_SRC)/tools/equiv.sh

# The merged M1 and power-layer shapes of the GDS against release 1.2's. It stands in for sign-off's
# frozen layer/M1 item, which counts each new pin landing as an M1 change (signoff/pending).
eco2-layer-diff: $(SPARE)/final.gds $(ECO2)/final.gds
	$(PYTHON_EXE) scripts/layer_diff.py --base $(SPARE)/final.gds --changed $(ECO2)/final.gds --layers M1 V7 M8 V8 M9

# SIGN-OFF
eco2-signoff: $(ECO2)/final.gds $(ECO2)/synth/synth.v $(ECO2_SRC)/.patched
	@status=0; \
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF_FLAGS) --out build/signoff/bzura_eco2 || status=1; \
	$(MAKE) -k eco2-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "eco2-signoff: the sign-off run or an own check failed, see above"; fi; \
	exit $$status

# What the fix may change, judged by sign-off on the routed layout alone
ci-eco2-frozen: $(ECO2_LAYOUT)/7_eco.odb
	$(SIGNOFF) run $(ECO2_CONFIG) --only frozen --out build/signoff/ci-eco2-frozen

# HAND-OFF VIEWS
eco2-views: $(ECO2)/final.gds
	rm -rf $(ECO2_VIEWS)
	$(call run_logged,eco2_views_lef,ECO_DIR=$(ECO2_LAYOUT) $(call pnr_run_in,$(ECO2),flow/views.tcl))
	$(call run_logged,eco2_views_ss,ECO_DIR=$(ECO2_LAYOUT) CORNER=slow $(call pnr_run_in,$(ECO2),flow/views_timing.tcl))
	$(call run_logged,eco2_views_ff,ECO_DIR=$(ECO2_LAYOUT) CORNER=fast $(call pnr_run_in,$(ECO2),flow/views_timing.tcl))
	$(call run_logged,eco2_views_sdc_func_ss,ECO_DIR=$(ECO2_LAYOUT) CORNER=slow MODE=func $(call pnr_run_in,$(ECO2),flow/views_sdc.tcl))
	$(call run_logged,eco2_views_sdc_shift_ss,ECO_DIR=$(ECO2_LAYOUT) CORNER=slow MODE=shift $(call pnr_run_in,$(ECO2),flow/views_sdc.tcl))
	$(call run_logged,eco2_views_sdc_func_ff,ECO_DIR=$(ECO2_LAYOUT) CORNER=fast MODE=func $(call pnr_run_in,$(ECO2),flow/views_sdc.tcl))
	$(call run_logged,eco2_views_sdc_shift_ff,ECO_DIR=$(ECO2_LAYOUT) CORNER=fast MODE=shift $(call pnr_run_in,$(ECO2),flow/views_sdc.tcl))
	cp $(ECO2_LAYOUT)/eco_slow.spef $(ECO2_VIEWS)/bzura_ss.spef
	cp $(ECO2_LAYOUT)/eco_fast.spef $(ECO2_VIEWS)/bzura_ff.spef
	cp $(ECO2)/final.gds $(ECO2_VIEWS)/bzura.gds

eco2-read-views:
	$(MAKE) read-views VIEWS=$(ECO2_VIEWS) READBACK=$(ECO2)/readback

# The abstract must be release 1.2's file
eco2-abstract-diff:
	diff $(SPARE_VIEWS)/bzura.lef $(ECO2_VIEWS)/bzura.lef > $(ECO2)/abstract.diff; status=$$?; \
	cat $(ECO2)/abstract.diff; \
	if [ $$status -eq 0 ]; then echo "eco2-abstract-diff: bzura.lef equals release 1.2's"; \
	else echo "eco2-abstract-diff: FAIL bzura.lef differs from release 1.2's"; exit 1; fi

# The routed flow gate and the outline check, on ECO 2's layout
eco2-check-routed: $(ECO2_LAYOUT)/7_eco.odb
	mkdir -p $(ECO2)/reports
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) DEF=$(ECO2_LAYOUT)/eco.def SPEF_SLOW=$(ECO2_LAYOUT)/eco_slow.spef \
		SPEF_FAST=$(ECO2_LAYOUT)/eco_fast.spef ECO_DRC=$(ECO2_LAYOUT)/eco2_drc.rpt \
		$(OPENROAD) -no_init -exit scripts/check_routed.tcl > $(ECO2)/reports/check_routed.log 2>&1; \
		grep -E '^(ok|KNOWN|MISS|check_routed):' $(ECO2)/reports/check_routed.log > $(ECO2)/reports/check_routed.rpt; \
		cat $(ECO2)/reports/check_routed.rpt; grep -q '^check_routed: PASS' $(ECO2)/reports/check_routed.rpt
	STAGE=routed DEF=$(ECO2_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(ECO2)/reports/check_routed_outline.log 2>&1 || { grep -E 'MISS|Error' $(ECO2)/reports/check_routed_outline.log; exit 1; }
	@grep -h '^ok\|check:' $(ECO2)/reports/check_routed_outline.log

eco2: eco2-cases eco2-layout eco2-gds eco2-signoff

# FAST GRADE (RELEASE 2.0)
# Release 1.3's function (the RTL with ECO 1's and ECO 2's patches) implemented afresh from synthesis
# at FAST_PERIOD_PS, on release 1.0's outline and pins, by release 1.0's stages in a build folder of
# its own. The period is given here once: the stages and the SDCs read it from BZURA_CORE_PERIOD_PS,
# and the settings that differ stand in flow/settings_fast.tcl, read when BZURA_GRADE is fast.
FAST := build/fast
FAST_ABS := $(abspath $(FAST))
FAST_PERIOD_PS := 656
FAST_ENV := BZURA_GRADE=fast BZURA_CORE_PERIOD_PS=$(FAST_PERIOD_PS)
FAST_FLOW := $(FLOW_BACK) flow/settings_fast.tcl
FAST_LAYOUT := $(FAST)/layout
FAST_CONFIG := signoff/bzura_fast.toml
FAST_SRC := $(FAST)/src
# The fast grade's cases hold no power-up run
FAST_RUNS := $(filter-out powerup lateclock,$(BENCH_RUNS)) framing edges

.PHONY: fast fast-synth fast-floorplan fast-place fast-cts fast-groute fast-route fast-final fast-eco \
	fast-layout fast-gds

# $(call fast_stamp,NAME,FILES,SETTINGS)
define fast_stamp
$(FAST)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { md5sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# $(call fast_pnr,SCRIPT)
fast_pnr = $(FAST_ENV) $(call pnr_run_in,$(FAST),$(1))

$(eval $(call fast_stamp,synth,$(ECO2_SRC)/.patched $(RTL) $(filter %_rtl.patch,$(ECO2_PATCHES)) tools/synth.tcl constraints/bzura_func.sdc tools/tools.mk,$(FAST_ENV) $(call synth_in,$(FAST_ABS))))
$(eval $(call fast_stamp,floorplan,$(FAST)/synth.v $(BUILD)/1_floorplan.def flow/floorplan.tcl flow/scan_swap.tcl $(FAST_FLOW),$(call fast_pnr,flow/floorplan.tcl)))
$(eval $(call fast_stamp,place,$(FAST)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/layout_image.tcl $(FAST_FLOW),$(call fast_pnr,flow/place.tcl)))
$(eval $(call fast_stamp,cts,$(FAST)/2_place.odb flow/cts.tcl $(FAST_FLOW),$(call fast_pnr,flow/cts.tcl)))
$(eval $(call fast_stamp,groute,$(FAST)/3_cts.odb flow/groute.tcl $(FAST_FLOW),$(call fast_pnr,flow/groute.tcl)))
$(eval $(call fast_stamp,route,$(FAST)/4_groute.odb flow/route.tcl $(FAST_FLOW),$(call fast_pnr,flow/route.tcl)))
$(eval $(call fast_stamp,final,$(FAST)/5_route.odb flow/final.tcl $(FAST_FLOW),$(call fast_pnr,flow/final.tcl)))
$(eval $(call fast_stamp,eco,$(FAST)/6_final.odb flow/eco.tcl $(FAST_FLOW),$(call fast_pnr,flow/eco.tcl)))
$(eval $(call fast_stamp,layout,$(FAST)/eco/7_eco.odb flow/spare.tcl $(FAST_FLOW),$(call fast_pnr,flow/spare.tcl)))

# THE GRADE'S BENCH
# ECO 2's patched copy with the grade's bench patch on top, which takes the case folder from
# +cases=FOLDER. Only the bench of this copy is used; the RTL and the model stay ECO 2's.
$(eval $(call fast_stamp,src,$(ECO2)/stamps/src.md5 eco/fast_tb.patch,))

fast-src: $(FAST_SRC)/.patched

$(FAST_SRC)/.patched: $(FAST)/stamps/src.md5 $(ECO2_SRC)/.patched
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -a $(ECO2_SRC)/. $(FAST_SRC)/
	rm $(FAST_SRC)/.patched
	patch -s -p1 -d $(FAST_SRC) < eco/fast_tb.patch
	touch $@

# The cases of the grade's twelve runs, drawn by ECO 2's unchanged model at the grade's period
fast-cases: $(ECO2_SRC)/.patched
	rm -rf tests/cases/fast
	python3 scripts/cases_at_period.py --model $(ECO2_SRC)/model --period-ps $(FAST_PERIOD_PS) \
		--out tests/cases/fast $(FAST_RUNS) > /dev/null
	git diff --exit-code --stat tests/cases/fast
	test -z "$$(git status --porcelain tests/cases/fast)"

fast-synth: $(FAST)/synth.v
fast-floorplan: $(FAST)/1_floorplan.odb
fast-place: $(FAST)/2_place.odb
fast-cts: $(FAST)/3_cts.odb
fast-groute: $(FAST)/4_groute.odb
fast-route: $(FAST)/5_route.odb
fast-final: $(FAST)/6_final.odb
fast-eco: $(FAST)/eco/7_eco.odb
fast-layout: $(FAST_LAYOUT)/7_eco.odb
fast-gds: $(FAST)/final.gds

# $(call fast_logged,LOG,COMMAND)
fast_logged = mkdir -p $(FAST)/logs && ( $(2) ) > $(FAST)/logs/$(1).log 2>&1 \
	|| { tail -n 40 $(FAST)/logs/$(1).log; exit 1; }

$(FAST)/synth.v: $(FAST)/stamps/synth.md5
	$(call fast_logged,synth,cd $(ECO2_SRC) && $(FAST_ENV) $(call synth_in,$(FAST_ABS)))

$(FAST)/1_floorplan.odb: $(FAST)/stamps/floorplan.md5
	$(call fast_logged,1_floorplan,$(call fast_pnr,flow/floorplan.tcl))

$(FAST)/2_place.odb: $(FAST)/stamps/place.md5
	$(call fast_logged,2_place,$(call fast_pnr,flow/place.tcl))
	$(call fast_logged,2_place_image,DEF=$(FAST)/2_place.def IMAGE=$(FAST)/reports/2_place.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/layout_image.tcl)

$(FAST)/3_cts.odb: $(FAST)/stamps/cts.md5
	$(call fast_logged,3_cts,$(call fast_pnr,flow/cts.tcl))

$(FAST)/4_groute.odb: $(FAST)/stamps/groute.md5
	$(call fast_logged,4_groute,$(call fast_pnr,flow/groute.tcl))

$(FAST)/5_route.odb: $(FAST)/stamps/route.md5
	$(call fast_logged,5_route,$(call fast_pnr,flow/route.tcl))

$(FAST)/6_final.odb: $(FAST)/stamps/final.md5
	$(call fast_logged,6_final,$(call fast_pnr,flow/final.tcl))

$(FAST)/eco/7_eco.odb: $(FAST)/stamps/eco.md5
	$(call fast_logged,7_eco,$(call fast_pnr,flow/eco.tcl))
	cp $(FAST)/reports/scan_chains.txt $(FAST)/eco/scan_chains.txt

# The spare cells of release 1.2, placed by the spare stage on the grade's routed database
$(FAST_LAYOUT)/7_eco.odb: $(FAST)/stamps/layout.md5
	$(call fast_logged,spare_layout,START_DIR=$(FAST)/eco SPARE_DIR=$(FAST_LAYOUT) $(call fast_pnr,flow/spare.tcl))

$(FAST)/final.gds: $(FAST_LAYOUT)/7_eco.odb flow/gds.py
	$(call fast_logged,gds,$(PYTHON_EXE) flow/gds.py --def $(FAST_LAYOUT)/eco.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)))

# Release 1.0's floorplan gives the grade its pins
$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb ;

# FAST GRADE CHECKS
FAST_VIEWS := $(FAST)/views
.PHONY: fast-own-checks fast-equiv fast-check-routed fast-signoff fast-views fast-read-views fast-abstract-diff \
	fast-at-693 fast-paths fast-map fast-src fast-cases fast-bench fast-case-summary fast-case-summary-fault fast-bench-reversed ci-fast-early ci-fast-layout \
	ci-fast-function

# The routed flow gate and the outline check, on the grade's layout
fast-check-routed: $(FAST_LAYOUT)/7_eco.odb
	mkdir -p $(FAST)/reports
	$(FAST_ENV) BUILD_DIR=$(FAST) THREADS=$(THREADS) DEF=$(FAST_LAYOUT)/eco.def SPEF_SLOW=$(FAST_LAYOUT)/eco_slow.spef \
		SPEF_FAST=$(FAST_LAYOUT)/eco_fast.spef ECO_DRC=$(FAST_LAYOUT)/spare_drc.rpt \
		$(OPENROAD) -no_init -exit scripts/check_routed.tcl > $(FAST)/reports/check_routed.log 2>&1; \
		grep -E '^(ok|KNOWN|MISS|check_routed):' $(FAST)/reports/check_routed.log > $(FAST)/reports/check_routed.rpt; \
		cat $(FAST)/reports/check_routed.rpt; grep -q '^check_routed: PASS' $(FAST)/reports/check_routed.rpt
	$(FAST_ENV) STAGE=floorplan DEF=$(FAST)/1_floorplan.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(FAST)/reports/check_floorplan.log 2>&1 || { grep -E 'MISS|Error' $(FAST)/reports/check_floorplan.log; exit 1; }
	$(FAST_ENV) STAGE=place DEF=$(FAST)/2_place.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(FAST)/reports/check_place.log 2>&1 || { grep -E 'MISS|Error' $(FAST)/reports/check_place.log; exit 1; }
	$(FAST_ENV) STAGE=routed DEF=$(FAST_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(FAST)/reports/check_routed_outline.log 2>&1 || { grep -E 'MISS|Error' $(FAST)/reports/check_routed_outline.log; exit 1; }
	@grep -h '^ok\|^chain\|check:' $(FAST)/reports/check_floorplan.log $(FAST)/reports/check_place.log \
		$(FAST)/reports/check_routed_outline.log

# The grade's routed netlist against the twice-patched RTL, with the stages of a synthesis at its period
fast-equiv: $(FAST_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched
	$(FAST_ENV) NETLIST=$(FAST_ABS)/layout/eco.v SYNTH_NETLIST=$(FAST_ABS)/synth.v EQUIV_DIR=$(FAST_ABS)/equiv \
		THREADS=$(THREADS) $(ECO2_SRC)/tools/equiv.sh

# Release 1.3's own checks against the same targets. The activity runs are the grade's workload, empty
# and onejet runs at its period, on the committed cases in tests/cases/fast.
fast-own-checks: $(FAST_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched $(FAST_SRC)/.patched
	@status=0; \
	$(FAST_ENV) DEF=$(FAST_LAYOUT)/eco.def SPEF=$(FAST_LAYOUT)/eco_slow.spef $(OPENROAD) -no_init -exit \
		scripts/clock_insertion.tcl || status=1; \
	python3 scripts/gated_share.py $(FAST_LAYOUT)/eco.v || status=1; \
	python3 scripts/slvt_share.py $(FAST_LAYOUT)/eco.v || status=1; \
	$(MAKE) fast-bench || status=1; \
	{ PERIOD_PS=$(FAST_PERIOD_PS) RUN_DIR=$(CURDIR) CASES=tests/cases/fast NETLIST=$(FAST_ABS)/layout/eco.v \
		ACTIVITY_DIR=$(FAST_ABS)/activity VERILATE="$(SIM_VERILATE)" $(FAST_SRC)/scripts/activity.sh && \
	  $(FAST_ENV) DEF=$(FAST_LAYOUT)/eco.def SPEF=$(FAST_LAYOUT)/eco_slow.spef ACTIVITY_DIR=$(FAST)/activity \
		$(OPENROAD) -no_init -exit scripts/power_ratio.tcl; } || status=1; \
	BUILD=$(FAST_ABS)/xcheck $(ECO2_SRC)/tools/xcheck.sh || status=1; \
	NETLIST=$(FAST_ABS)/layout/eco.v BUILD=$(FAST_ABS)/xcheck_netlist $(ECO2_SRC)/tools/xcheck.sh || status=1; \
	$(MAKE) fast-equiv || status=1; \
	NETLIST=$(FAST_ABS)/layout/eco.v CHAINS=$(FAST_ABS)/layout/scan_chains.txt SCAN_DIR=$(FAST_ABS)/scan_shift \
		$(ECO2_SRC)/tools/scan_shift.sh || status=1; \
	$(FAST_ENV) STAGE=routed DEF=$(FAST_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(FAST)/check_routed_outline.log 2>&1 || status=1; \
	grep -h '^ok\|check:\|MISS' $(FAST)/check_routed_outline.log; \
	python3 scripts/spares.py reach $(FAST_LAYOUT)/eco.def || status=1; \
	$(MAKE) fast-at-693 || status=1; \
	if [ $$status -ne 0 ]; then echo "fast-own-checks: a check failed, see above"; fi; \
	exit $$status

# The grade's bench on ECO 2's RTL at the grade's period, on the committed cases of tests/cases/fast
fast-bench: $(FAST_SRC)/.patched
	PERIOD_PS=$(FAST_PERIOD_PS) SRC=$(FAST_SRC) CASES=tests/cases/fast WORK=$(FAST)/bench \
		RUNS="$(FAST_RUNS)" scripts/bench_at_period.sh

# The grade's bench on a copy with ECO 2's RTL change reversed. It passes when the bench fails.
fast-bench-reversed: $(FAST_SRC)/.patched
	rm -rf $(FAST)/reversed
	cp -a $(FAST_SRC) $(FAST)/reversed
	patch -s -R -p1 -d $(FAST)/reversed < eco/eco2_rtl.patch
	PERIOD_PS=$(FAST_PERIOD_PS) SRC=$(FAST)/reversed CASES=tests/cases/fast WORK=$(FAST)/reversed_bench \
		RUNS="$(FAST_RUNS)" scripts/bench_at_period.sh; \
	if [ $$? -eq 0 ]; then echo "fast-bench-reversed: FAIL the bench passes without ECO 2's change"; exit 1; fi
	@echo "fast-bench-reversed: the bench fails without ECO 2's change, as it should"

# What each run's cases test, at 693 ps and at the grade's period (doc/verification.rst)
fast-case-summary: $(ECO2_SRC)/.patched
	mkdir -p $(FAST)
	python3 scripts/case_summary.py --model $(ECO2_SRC)/model --period-ps 693 --out $(FAST)/cases_693.json \
		$(FAST_RUNS)
	python3 scripts/case_summary.py --model $(ECO2_SRC)/model --period-ps $(FAST_PERIOD_PS) \
		--out $(FAST)/cases_$(FAST_PERIOD_PS).json $(FAST_RUNS)
	python3 scripts/case_summary.py --compare $(FAST)/cases_693.json $(FAST)/cases_$(FAST_PERIOD_PS).json \
		> $(FAST)/case_summary.txt; status=$$?; cat $(FAST)/case_summary.txt; exit $$status

# The comparison on a planted summary at the grade's period: reload's weights no longer change within
# a stream, a reset of ringreset and of fiforeset falls outside the traffic, collide loses its -512
# fields. It passes when the comparison fails on each.
fast-case-summary-fault: fast-case-summary
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		[s.update(in_stream=False) for s in d["reload"]["switches"]]; d["ringreset"]["resets"][0]["inside"] = False; \
		d["fiforeset"]["resets"][1]["inside"] = False; d["collide"]["raw_low_words"] = 0; \
		json.dump(d, open(sys.argv[2], "w"))' $(FAST)/cases_$(FAST_PERIOD_PS).json $(FAST)/cases_planted.json
	python3 scripts/case_summary.py --compare $(FAST)/cases_693.json $(FAST)/cases_planted.json \
		> $(FAST)/case_summary_planted.txt; status=$$?; grep -E 'MISS|case-summary' $(FAST)/case_summary_planted.txt; \
		if [ $$status -eq 0 ]; then echo "fast-case-summary-fault: FAIL the planted summary passed"; exit 1; fi; \
		for run in reload ringreset fiforeset collide; do grep -q "^MISS $$run:" $(FAST)/case_summary_planted.txt || \
			{ echo "fast-case-summary-fault: FAIL no miss for $$run"; exit 1; }; done
	@echo "fast-case-summary-fault: the planted summary fails, as it should"

# The grade's routed layout timed at release 1.3's 693 ps, on sign-off's extracted parasitics at SS
FAST_SIGNOFF_SPEF ?= build/signoff/bzura_fast/parasitics/SS.spef
fast-at-693: $(FAST_LAYOUT)/7_eco.odb
	BZURA_CORE_PERIOD_PS=693 DEF=$(FAST_LAYOUT)/eco.def SPEF=$(FAST_SIGNOFF_SPEF) \
		$(OPENROAD) -no_init -exit scripts/slack_at_period.tcl

# The worst setup paths of the grade by family, at placement (ideal clocks), after the tree and routed
fast-paths: $(FAST_LAYOUT)/7_eco.odb
	$(FAST_ENV) IDEAL_CLOCKS=1 DEF=$(FAST)/2_place.def REPORT=$(FAST)/reports/2_place_paths.rpt \
		$(OPENROAD) -no_init -exit scripts/path_families.tcl > $(FAST)/logs/paths_place.log 2>&1
	$(FAST_ENV) DEF=$(FAST)/3_cts.def REPORT=$(FAST)/reports/3_cts_paths.rpt \
		$(OPENROAD) -no_init -exit scripts/path_families.tcl > $(FAST)/logs/paths_cts.log 2>&1
	$(FAST_ENV) DEF=$(FAST_LAYOUT)/eco.def SPEF=$(FAST_LAYOUT)/eco_slow.spef REPORT=$(FAST)/reports/routed_paths.rpt \
		$(OPENROAD) -no_init -exit scripts/path_families.tcl > $(FAST)/logs/paths_routed.log 2>&1
	@head -4 $(FAST)/reports/2_place_paths.rpt $(FAST)/reports/3_cts_paths.rpt $(FAST)/reports/routed_paths.rpt

fast-map: $(FAST_LAYOUT)/7_eco.odb
	python3 scripts/spares.py map $(FAST_LAYOUT)/eco.def doc/spare_map_fast.txt

# SIGN-OFF
fast-signoff: $(FAST)/final.gds $(ECO2_SRC)/.patched $(FAST_SRC)/.patched
	@status=0; \
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) $(FAST_SIGNOFF_FLAGS) --out build/signoff/bzura_fast || status=1; \
	$(MAKE) -k fast-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "fast-signoff: the sign-off run or an own check failed, see above"; fi; \
	exit $$status

# VIEWS
fast-views: $(FAST)/final.gds
	rm -rf $(FAST_VIEWS)
	$(call fast_logged,views_lef,ECO_DIR=$(FAST_LAYOUT) $(call fast_pnr,flow/views.tcl))
	$(call fast_logged,views_ss,ECO_DIR=$(FAST_LAYOUT) CORNER=slow $(call fast_pnr,flow/views_timing.tcl))
	$(call fast_logged,views_ff,ECO_DIR=$(FAST_LAYOUT) CORNER=fast $(call fast_pnr,flow/views_timing.tcl))
	$(call fast_logged,views_sdc_func_ss,ECO_DIR=$(FAST_LAYOUT) CORNER=slow MODE=func $(call fast_pnr,flow/views_sdc.tcl))
	$(call fast_logged,views_sdc_shift_ss,ECO_DIR=$(FAST_LAYOUT) CORNER=slow MODE=shift $(call fast_pnr,flow/views_sdc.tcl))
	$(call fast_logged,views_sdc_func_ff,ECO_DIR=$(FAST_LAYOUT) CORNER=fast MODE=func $(call fast_pnr,flow/views_sdc.tcl))
	$(call fast_logged,views_sdc_shift_ff,ECO_DIR=$(FAST_LAYOUT) CORNER=fast MODE=shift $(call fast_pnr,flow/views_sdc.tcl))
	cp $(FAST_LAYOUT)/eco_slow.spef $(FAST_VIEWS)/bzura_ss.spef
	cp $(FAST_LAYOUT)/eco_fast.spef $(FAST_VIEWS)/bzura_ff.spef
	cp $(FAST)/final.gds $(FAST_VIEWS)/bzura.gds

fast-read-views:
	$(FAST_ENV) $(MAKE) read-views VIEWS=$(FAST_VIEWS) READBACK=$(FAST)/readback

# The abstract must be release 1.0's file
fast-abstract-diff:
	diff $(VIEWS)/bzura.lef $(FAST_VIEWS)/bzura.lef > $(FAST)/abstract.diff; status=$$?; \
	cat $(FAST)/abstract.diff; \
	if [ $$status -eq 0 ]; then echo "fast-abstract-diff: bzura.lef equals release 1.0's"; \
	else echo "fast-abstract-diff: FAIL bzura.lef differs from release 1.0's"; exit 1; fi

# CONTINUOUS INTEGRATION
ci-fast-early: $(FAST)/2_place.odb
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST)/2_place.def --out build/signoff/ci-fast-early

ci-fast-layout: fast-period-check ci-fast-early fast-check-routed fast-equiv

# Sign-off's function checks on the grade's design description: its bench, coverage and mutants at
# the grade's period on tests/cases/fast
ci-fast-function: $(ECO2_SRC)/.patched $(FAST_SRC)/.patched
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-fast-function

# RELEASE HASHES
# Release 4.2 rebuilds to the synthesized and routed netlists, DEF and GDS of its release build
# (runs/29_late_clock.rst). The GDS is compared without the dates that the writer stamps in it. The
# hashes of releases 1.0 to 4.0 (tests/cases/release_hashes.md5, release_gds.txt) hold at commit
# 320313b, and release 4.1's (release41_hashes.md5, release41_gds.txt) at 6116391.
.PHONY: release-hashes
release-hashes: build/ns/final.gds
	md5sum -c tests/cases/release42_hashes.md5
	python3 scripts/gds_digest.py --check tests/cases/release42_gds.txt

# The grade's period, as the Makefile gives it, against the sign-off configuration's and the limits'
.PHONY: fast-period-check
fast-period-check:
	python3 scripts/period_check.py --period-ps $(FAST_PERIOD_PS) --config $(FAST_CONFIG) \
		--limits signoff/bzura_fast.limits.toml --design eco/fast.json --cases tests/cases/fast

# LOW-POWER PART (RELEASE 3.0)
# Release 1.3's function (ECO 2's patched RTL) implemented afresh from synthesis at 693 ps in release
# 1.0's die, with its pins, for power (doc/spec.rst, Release 3.0). Its stages are release 1.0's flow
# scripts in a build folder of their own, with the settings that differ in flow/settings_lp.tcl, read
# when BZURA_GRADE is lp. The clock tree's register gates are handled by flow/cts_register_gates.tcl.
LP := build/lp
LP_ABS := $(abspath $(LP))
LP_ENV := BZURA_GRADE=lp
LP_FLOW := $(FLOW_BACK) flow/settings_lp.tcl
LP_LAYOUT := $(LP)/layout
LP_CONFIG := signoff/bzura_lp.toml
LP_VIEWS := $(LP)/views

.PHONY: lp lp-synth lp-floorplan lp-place lp-cts lp-groute lp-route lp-final lp-eco lp-layout lp-gds

# $(call lp_stamp,NAME,FILES,SETTINGS)
define lp_stamp
$(LP)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { md5sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# $(call lp_pnr,SCRIPT)
lp_pnr = $(LP_ENV) $(call pnr_run_in,$(LP),$(1))

$(eval $(call lp_stamp,synth,$(ECO2_SRC)/.patched $(RTL) $(filter %_rtl.patch,$(ECO2_PATCHES)) tools/synth.tcl constraints/bzura_func.sdc tools/tools.mk,$(LP_ENV) $(call synth_in,$(LP_ABS))))
$(eval $(call lp_stamp,floorplan,$(LP)/synth.v $(BUILD)/1_floorplan.def flow/floorplan.tcl flow/scan_swap.tcl $(LP_FLOW),$(call lp_pnr,flow/floorplan.tcl)))
$(eval $(call lp_stamp,place,$(LP)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/layout_image.tcl $(LP_FLOW),$(call lp_pnr,flow/place.tcl)))
$(eval $(call lp_stamp,cts,$(LP)/2_place.odb flow/cts.tcl flow/cts_register_gates.tcl $(LP_FLOW),$(call lp_pnr,flow/cts.tcl)))
$(eval $(call lp_stamp,groute,$(LP)/3_cts.odb flow/groute.tcl $(LP_FLOW),$(call lp_pnr,flow/groute.tcl)))
$(eval $(call lp_stamp,route,$(LP)/4_groute.odb flow/route.tcl $(LP_FLOW),$(call lp_pnr,flow/route.tcl)))
$(eval $(call lp_stamp,final,$(LP)/5_route.odb flow/final.tcl $(LP_FLOW),$(call lp_pnr,flow/final.tcl)))
$(eval $(call lp_stamp,eco,$(LP)/6_final.odb flow/eco.tcl $(LP_FLOW),$(call lp_pnr,flow/eco.tcl)))
$(eval $(call lp_stamp,layout,$(LP)/eco/7_eco.odb flow/spare.tcl $(LP_FLOW),$(call lp_pnr,flow/spare.tcl)))

lp-synth: $(LP)/synth.v
lp-floorplan: $(LP)/1_floorplan.odb
lp-place: $(LP)/2_place.odb
lp-cts: $(LP)/3_cts.odb
lp-groute: $(LP)/4_groute.odb
lp-route: $(LP)/5_route.odb
lp-final: $(LP)/6_final.odb
lp-eco: $(LP)/eco/7_eco.odb
lp-layout: $(LP_LAYOUT)/7_eco.odb
lp-gds: $(LP)/final.gds

# $(call lp_logged,LOG,COMMAND)
lp_logged = mkdir -p $(LP)/logs && ( $(2) ) > $(LP)/logs/$(1).log 2>&1 \
	|| { tail -n 40 $(LP)/logs/$(1).log; exit 1; }

$(LP)/synth.v: $(LP)/stamps/synth.md5
	$(call lp_logged,synth,cd $(ECO2_SRC) && $(LP_ENV) $(call synth_in,$(LP_ABS)))

$(LP)/1_floorplan.odb: $(LP)/stamps/floorplan.md5
	$(call lp_logged,1_floorplan,$(call lp_pnr,flow/floorplan.tcl))

$(LP)/2_place.odb: $(LP)/stamps/place.md5
	$(call lp_logged,2_place,$(call lp_pnr,flow/place.tcl))
	$(call lp_logged,2_place_image,DEF=$(LP)/2_place.def IMAGE=$(LP)/reports/2_place.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/layout_image.tcl)

$(LP)/3_cts.odb: $(LP)/stamps/cts.md5
	$(call lp_logged,3_cts,$(call lp_pnr,flow/cts.tcl))

$(LP)/4_groute.odb: $(LP)/stamps/groute.md5
	$(call lp_logged,4_groute,$(call lp_pnr,flow/groute.tcl))

$(LP)/5_route.odb: $(LP)/stamps/route.md5
	$(call lp_logged,5_route,$(call lp_pnr,flow/route.tcl))

$(LP)/6_final.odb: $(LP)/stamps/final.md5
	$(call lp_logged,6_final,$(call lp_pnr,flow/final.tcl))

$(LP)/eco/7_eco.odb: $(LP)/stamps/eco.md5
	$(call lp_logged,7_eco,$(call lp_pnr,flow/eco.tcl))
	cp $(LP)/reports/scan_chains.txt $(LP)/eco/scan_chains.txt

# The spare cells of release 1.2, placed by the spare stage on the part's routed database
$(LP_LAYOUT)/7_eco.odb: $(LP)/stamps/layout.md5
	$(call lp_logged,spare_layout,START_DIR=$(LP)/eco SPARE_DIR=$(LP_LAYOUT) $(call lp_pnr,flow/spare.tcl))

$(LP)/final.gds: $(LP_LAYOUT)/7_eco.odb flow/gds.py
	$(call lp_logged,gds,$(PYTHON_EXE) flow/gds.py --def $(LP_LAYOUT)/eco.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)))

# LOW-POWER PART CHECKS
.PHONY: lp-own-checks lp-equiv lp-check-routed lp-power lp-signoff lp-views lp-read-views lp-abstract-diff \
	ci-lp-early ci-lp-layout ci-lp-function

# The routed flow gate and the outline check, on the part's layout
lp-check-routed: $(LP_LAYOUT)/7_eco.odb
	mkdir -p $(LP)/reports
	$(LP_ENV) BUILD_DIR=$(LP) THREADS=$(THREADS) DEF=$(LP_LAYOUT)/eco.def SPEF_SLOW=$(LP_LAYOUT)/eco_slow.spef \
		SPEF_FAST=$(LP_LAYOUT)/eco_fast.spef ECO_DRC=$(LP_LAYOUT)/spare_drc.rpt \
		$(OPENROAD) -no_init -exit scripts/check_routed.tcl > $(LP)/reports/check_routed.log 2>&1; \
		grep -E '^(ok|KNOWN|MISS|check_routed):' $(LP)/reports/check_routed.log > $(LP)/reports/check_routed.rpt; \
		cat $(LP)/reports/check_routed.rpt; grep -q '^check_routed: PASS' $(LP)/reports/check_routed.rpt
	$(LP_ENV) STAGE=floorplan DEF=$(LP)/1_floorplan.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(LP)/reports/check_floorplan.log 2>&1 || { grep -E 'MISS|Error' $(LP)/reports/check_floorplan.log; exit 1; }
	$(LP_ENV) STAGE=place DEF=$(LP)/2_place.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(LP)/reports/check_place.log 2>&1 || { grep -E 'MISS|Error' $(LP)/reports/check_place.log; exit 1; }
	$(LP_ENV) STAGE=routed DEF=$(LP_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(LP)/reports/check_routed_outline.log 2>&1 || { grep -E 'MISS|Error' $(LP)/reports/check_routed_outline.log; exit 1; }
	@grep -h '^ok\|^chain\|check:' $(LP)/reports/check_floorplan.log $(LP)/reports/check_place.log \
		$(LP)/reports/check_routed_outline.log

# The part's routed netlist against the twice-patched RTL, with the stages of its synthesis
lp-equiv: $(LP_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched
	NETLIST=$(LP_ABS)/layout/eco.v SYNTH_NETLIST=$(LP_ABS)/synth.v EQUIV_DIR=$(LP_ABS)/equiv \
		THREADS=$(THREADS) $(ECO2_SRC)/tools/equiv.sh

# The project's own power run on the routed part: ECO 2's workload, empty and onejet runs at 693 ps
# on tests/cases/eco2, the power of each group (scripts/power_breakdown.py) and the ratios
lp-power: $(LP_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched
	NETLIST=$(LP_LAYOUT)/eco.v DEF=$(LP_LAYOUT)/eco.def SPEF=$(LP_LAYOUT)/eco_slow.spef OUT=$(LP)/activity \
		LABEL="release 3.0" VERILATE="$(SIM_VERILATE)" SRC=$(ECO2_SRC) scripts/power_run.sh > $(LP)/power_run.log 2>&1 \
		|| { tail -n 20 $(LP)/power_run.log; exit 1; }
	grep -h 'standard cells\|clock network' $(LP)/activity/*_breakdown.txt
	DEF=$(LP_LAYOUT)/eco.def SPEF=$(LP_LAYOUT)/eco_slow.spef ACTIVITY_DIR=$(LP)/activity \
		$(OPENROAD) -no_init -exit scripts/power_ratio.tcl

# Release 1.3's own checks against the same targets, on the part's layout
lp-own-checks: $(LP_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched
	@status=0; \
	DEF=$(LP_LAYOUT)/eco.def SPEF=$(LP_LAYOUT)/eco_slow.spef $(OPENROAD) -no_init -exit \
		scripts/clock_insertion.tcl || status=1; \
	python3 scripts/gated_share.py $(LP_LAYOUT)/eco.v || status=1; \
	python3 scripts/slvt_share.py $(LP_LAYOUT)/eco.v || status=1; \
	$(MAKE) lp-power || status=1; \
	BUILD=$(LP_ABS)/xcheck $(ECO2_SRC)/tools/xcheck.sh || status=1; \
	NETLIST=$(LP_ABS)/layout/eco.v BUILD=$(LP_ABS)/xcheck_netlist $(ECO2_SRC)/tools/xcheck.sh || status=1; \
	$(MAKE) lp-equiv || status=1; \
	NETLIST=$(LP_ABS)/layout/eco.v CHAINS=$(LP_ABS)/layout/scan_chains.txt SCAN_DIR=$(LP_ABS)/scan_shift \
		$(ECO2_SRC)/tools/scan_shift.sh || status=1; \
	$(LP_ENV) STAGE=routed DEF=$(LP_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(LP)/check_routed_outline.log 2>&1 || status=1; \
	grep -h '^ok\|check:\|MISS' $(LP)/check_routed_outline.log; \
	python3 scripts/spares.py reach $(LP_LAYOUT)/eco.def || status=1; \
	if [ $$status -ne 0 ]; then echo "lp-own-checks: a check failed, see above"; fi; \
	exit $$status

# SIGN-OFF
LP_SIGNOFF_FLAGS ?=
lp-signoff: $(LP)/final.gds $(ECO2_SRC)/.patched $(ECO2_LAYOUT)/7_eco.odb
	@status=0; \
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(LP_SIGNOFF_FLAGS) --out build/signoff/bzura_lp || status=1; \
	$(MAKE) -k lp-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "lp-signoff: the sign-off run or an own check failed, see above"; fi; \
	exit $$status

# VIEWS
lp-views: $(LP)/final.gds
	rm -rf $(LP_VIEWS)
	$(call lp_logged,views_lef,ECO_DIR=$(LP_LAYOUT) $(call lp_pnr,flow/views.tcl))
	$(call lp_logged,views_ss,ECO_DIR=$(LP_LAYOUT) CORNER=slow $(call lp_pnr,flow/views_timing.tcl))
	$(call lp_logged,views_ff,ECO_DIR=$(LP_LAYOUT) CORNER=fast $(call lp_pnr,flow/views_timing.tcl))
	$(call lp_logged,views_sdc_func_ss,ECO_DIR=$(LP_LAYOUT) CORNER=slow MODE=func $(call lp_pnr,flow/views_sdc.tcl))
	$(call lp_logged,views_sdc_shift_ss,ECO_DIR=$(LP_LAYOUT) CORNER=slow MODE=shift $(call lp_pnr,flow/views_sdc.tcl))
	$(call lp_logged,views_sdc_func_ff,ECO_DIR=$(LP_LAYOUT) CORNER=fast MODE=func $(call lp_pnr,flow/views_sdc.tcl))
	$(call lp_logged,views_sdc_shift_ff,ECO_DIR=$(LP_LAYOUT) CORNER=fast MODE=shift $(call lp_pnr,flow/views_sdc.tcl))
	cp $(LP_LAYOUT)/eco_slow.spef $(LP_VIEWS)/bzura_ss.spef
	cp $(LP_LAYOUT)/eco_fast.spef $(LP_VIEWS)/bzura_ff.spef
	cp $(LP)/final.gds $(LP_VIEWS)/bzura.gds

lp-read-views:
	$(LP_ENV) $(MAKE) read-views VIEWS=$(LP_VIEWS) READBACK=$(LP)/readback

# The abstract must be release 1.0's file
lp-abstract-diff:
	diff $(VIEWS)/bzura.lef $(LP_VIEWS)/bzura.lef > $(LP)/abstract.diff; status=$$?; \
	cat $(LP)/abstract.diff; \
	if [ $$status -eq 0 ]; then echo "lp-abstract-diff: bzura.lef equals release 1.0's"; \
	else echo "lp-abstract-diff: FAIL bzura.lef differs from release 1.0's"; exit 1; fi

# CONTINUOUS INTEGRATION
# The part from synthesis through detailed routing (and the ECO and spare stages), sign-off's early
# check on its placement, the routed flow gate, its equivalence with the RTL, and sign-off's function
# checks of its configuration
ci-lp-early: $(LP)/2_place.odb
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP)/2_place.def --out build/signoff/ci-lp-early

ci-lp-layout: ci-lp-early lp-check-routed lp-equiv

ci-lp-function: $(ECO2_SRC)/.patched
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-lp-function

# NORTH-SOUTH OUTLINE (RELEASES 4.1 AND 4.2)
# Release 3.0's part implemented afresh in an outline long north to south, 1:2 (doc/spec.rst, Release
# 4.0): ECO 2's patched RTL at 693 ps, release 3.0's power measures, and a floorplan, clock entry, scan
# chains and spare grid of its own. Releases 4.1 and 4.2 are that part laid out again from the RTL with
# the reset mend, in release 4.0's outline and with its pins (doc/spec.rst, Releases 4.1 and 4.2). Its
# stages are release 1.0's flow scripts in a build folder of their own, with the settings that differ
# in flow/settings_ns.tcl, read after flow/settings_lp.tcl when BZURA_GRADE is ns.
NS := build/ns
NS_ABS := $(abspath $(NS))
NS_ENV := BZURA_GRADE=ns
NS_FLOW := $(FLOW_BACK) flow/settings_lp.tcl flow/settings_ns.tcl constraints/bzura_ns.sdc
NS_LAYOUT := $(NS)/layout
NS_CONFIG := signoff/bzura_ns.toml
NS_VIEWS := $(NS)/views

.PHONY: ns ns-synth ns-floorplan ns-place ns-cts ns-groute ns-route ns-final ns-eco ns-layout ns-gds

# $(call ns_stamp,NAME,FILES,SETTINGS)
define ns_stamp
$(NS)/stamps/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { md5sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# $(call ns_pnr,SCRIPT)
ns_pnr = $(NS_ENV) $(call pnr_run_in,$(NS),$(1))

$(eval $(call ns_stamp,synth,$(ECO2_SRC)/.patched $(RTL) $(filter %_rtl.patch,$(ECO2_PATCHES)) tools/synth.tcl constraints/bzura_func.sdc tools/tools.mk,$(NS_ENV) $(call synth_in,$(NS_ABS))))
$(eval $(call ns_stamp,floorplan,$(NS)/synth.v flow/floorplan.tcl flow/floorplan_ns.tcl flow/scan_swap.tcl tests/cases/release40/pins.def $(NS_FLOW),$(call ns_pnr,flow/floorplan.tcl)))
$(eval $(call ns_stamp,place,$(NS)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/layout_image.tcl $(NS_FLOW),$(call ns_pnr,flow/place.tcl)))
$(eval $(call ns_stamp,cts,$(NS)/2_place.odb flow/cts.tcl flow/cts_register_gates.tcl $(NS_FLOW),$(call ns_pnr,flow/cts.tcl)))
$(eval $(call ns_stamp,groute,$(NS)/3_cts.odb flow/groute.tcl $(NS_FLOW),$(call ns_pnr,flow/groute.tcl)))
$(eval $(call ns_stamp,route,$(NS)/4_groute.odb flow/route.tcl $(NS_FLOW),$(call ns_pnr,flow/route.tcl)))
$(eval $(call ns_stamp,final,$(NS)/5_route.odb flow/final.tcl $(NS_FLOW),$(call ns_pnr,flow/final.tcl)))
$(eval $(call ns_stamp,eco,$(NS)/6_final.odb flow/eco.tcl $(NS_FLOW),$(call ns_pnr,flow/eco.tcl)))
$(eval $(call ns_stamp,layout,$(NS)/eco/7_eco.odb flow/spare.tcl $(NS_FLOW),$(call ns_pnr,flow/spare.tcl)))

ns-synth: $(NS)/synth.v
ns-floorplan: $(NS)/1_floorplan.odb
ns-place: $(NS)/2_place.odb
ns-cts: $(NS)/3_cts.odb
ns-groute: $(NS)/4_groute.odb
ns-route: $(NS)/5_route.odb
ns-final: $(NS)/6_final.odb
ns-eco: $(NS)/eco/7_eco.odb
ns-layout: $(NS_LAYOUT)/7_eco.odb
ns-gds: $(NS)/final.gds

# $(call ns_logged,LOG,COMMAND)
ns_logged = mkdir -p $(NS)/logs && ( $(2) ) > $(NS)/logs/$(1).log 2>&1 \
	|| { tail -n 40 $(NS)/logs/$(1).log; exit 1; }

$(NS)/synth.v: $(NS)/stamps/synth.md5
	$(call ns_logged,synth,cd $(ECO2_SRC) && $(NS_ENV) $(call synth_in,$(NS_ABS)))

$(NS)/1_floorplan.odb: $(NS)/stamps/floorplan.md5
	$(call ns_logged,1_floorplan,$(call ns_pnr,flow/floorplan.tcl))

$(NS)/2_place.odb: $(NS)/stamps/place.md5
	$(call ns_logged,2_place,$(call ns_pnr,flow/place.tcl))
	$(call ns_logged,2_place_image,DEF=$(NS)/2_place.def IMAGE=$(NS)/reports/2_place.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/layout_image.tcl)

$(NS)/3_cts.odb: $(NS)/stamps/cts.md5
	$(call ns_logged,3_cts,$(call ns_pnr,flow/cts.tcl))

$(NS)/4_groute.odb: $(NS)/stamps/groute.md5
	$(call ns_logged,4_groute,$(call ns_pnr,flow/groute.tcl))

$(NS)/5_route.odb: $(NS)/stamps/route.md5
	$(call ns_logged,5_route,$(call ns_pnr,flow/route.tcl))

$(NS)/6_final.odb: $(NS)/stamps/final.md5
	$(call ns_logged,6_final,$(call ns_pnr,flow/final.tcl))

$(NS)/eco/7_eco.odb: $(NS)/stamps/eco.md5
	$(call ns_logged,7_eco,$(call ns_pnr,flow/eco.tcl))
	cp $(NS)/reports/scan_chains.txt $(NS)/eco/scan_chains.txt

# The spare cells of release 1.2's plan, on a grid of this outline
$(NS_LAYOUT)/7_eco.odb: $(NS)/stamps/layout.md5
	$(call ns_logged,spare_layout,START_DIR=$(NS)/eco SPARE_DIR=$(NS_LAYOUT) $(call ns_pnr,flow/spare.tcl))

$(NS)/final.gds: $(NS_LAYOUT)/7_eco.odb flow/gds.py
	$(call ns_logged,gds,$(PYTHON_EXE) flow/gds.py --def $(NS_LAYOUT)/eco.def --out $@ \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)))

# NORTH-SOUTH OUTLINE CHECKS
.PHONY: ns-own-checks ns-equiv ns-check-routed ns-floorplan-fault ns-power ns-clock-checks ns-signoff ns-views \
	ns-read-views ns-picture ci-ns-early ci-ns-layout ci-ns-function ci-ns-views powerup-replay ns-netlist-replay

# The routed flow gate and the floorplan check at each stage, on the derivative's layout
ns-check-routed: $(NS_LAYOUT)/7_eco.odb
	mkdir -p $(NS)/reports
	$(NS_ENV) BUILD_DIR=$(NS) THREADS=$(THREADS) DEF=$(NS_LAYOUT)/eco.def SPEF_SLOW=$(NS_LAYOUT)/eco_slow.spef \
		SPEF_FAST=$(NS_LAYOUT)/eco_fast.spef ECO_DRC=$(NS_LAYOUT)/spare_drc.rpt \
		$(OPENROAD) -no_init -exit scripts/check_routed.tcl > $(NS)/reports/check_routed.log 2>&1; \
		grep -E '^(ok|KNOWN|MISS|check_routed):' $(NS)/reports/check_routed.log > $(NS)/reports/check_routed.rpt; \
		cat $(NS)/reports/check_routed.rpt; grep -q '^check_routed: PASS' $(NS)/reports/check_routed.rpt
	$(NS_ENV) STAGE=floorplan DEF=$(NS)/1_floorplan.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(NS)/reports/check_floorplan.log 2>&1 || { grep -E 'MISS|Error' $(NS)/reports/check_floorplan.log; exit 1; }
	$(NS_ENV) STAGE=place DEF=$(NS)/2_place.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(NS)/reports/check_place.log 2>&1 || { grep -E 'MISS|Error' $(NS)/reports/check_place.log; exit 1; }
	$(NS_ENV) STAGE=routed DEF=$(NS_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(NS)/reports/check_routed_outline.log 2>&1 || { grep -E 'MISS|Error' $(NS)/reports/check_routed_outline.log; exit 1; }
	@grep -h '^ok\|^chain\|check:' $(NS)/reports/check_floorplan.log $(NS)/reports/check_place.log \
		$(NS)/reports/check_routed_outline.log

# The floorplan check must fail on the derivative's floorplan with the input pins moved to the south edge
ns-floorplan-fault: $(NS)/1_floorplan.odb
	mkdir -p $(NS)/fault
	python3 scripts/def_pin_fault.py --pins 'in_*' --edge south $(NS)/1_floorplan.def > $(NS)/fault/pins_south.def
	@if $(NS_ENV) STAGE=floorplan DEF=$(NS)/fault/pins_south.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(NS)/fault/check_floorplan.log 2>&1; then \
		echo "ns-floorplan-fault: FAIL the floorplan check passed the input pins on the south edge"; exit 1; fi
	@grep -q 'MISS: pin in_valid on the south edge, planned north' $(NS)/fault/check_floorplan.log \
		|| { echo "ns-floorplan-fault: FAIL the check failed without naming in_valid's edge"; exit 1; }
	@echo "ns-floorplan-fault: the floorplan check fails on input pins at the south edge, as it must"

# The derivative's routed netlist against the twice-patched RTL, with the stages of its synthesis
ns-equiv: $(NS_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched
	NETLIST=$(NS_ABS)/layout/eco.v SYNTH_NETLIST=$(NS_ABS)/synth.v EQUIV_DIR=$(NS_ABS)/equiv \
		THREADS=$(THREADS) $(ECO2_SRC)/tools/equiv.sh

# The own power run on the routed derivative: ECO 2's workload, empty and onejet runs at 693 ps
ns-power: $(NS_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched
	NETLIST=$(NS_LAYOUT)/eco.v DEF=$(NS_LAYOUT)/eco.def SPEF=$(NS_LAYOUT)/eco_slow.spef OUT=$(NS)/activity \
		LABEL="release 4.2" VERILATE="$(SIM_VERILATE)" SRC=$(ECO2_SRC) scripts/power_run.sh > $(NS)/power_run.log 2>&1 \
		|| { tail -n 20 $(NS)/power_run.log; exit 1; }
	grep -h 'standard cells\|clock network' $(NS)/activity/*_breakdown.txt
	$(NS_ENV) DEF=$(NS_LAYOUT)/eco.def SPEF=$(NS_LAYOUT)/eco_slow.spef ACTIVITY_DIR=$(NS)/activity \
		$(OPENROAD) -no_init -exit scripts/power_ratio.tcl

# Release 3.0's own checks at the derivative's figures, with the floorplan check, port-register skew
# and the slew on every clock pin
ns-own-checks: $(NS_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched
	@status=0; \
	$(NS_ENV) DEF=$(NS_LAYOUT)/eco.def SPEF=$(NS_LAYOUT)/eco_slow.spef $(OPENROAD) -no_init -exit \
		scripts/clock_insertion.tcl || status=1; \
	python3 scripts/gated_share.py $(NS_LAYOUT)/eco.v || status=1; \
	python3 scripts/slvt_share.py $(NS_LAYOUT)/eco.v || status=1; \
	$(MAKE) ns-power || status=1; \
	BUILD=$(NS_ABS)/xcheck $(ECO2_SRC)/tools/xcheck.sh || status=1; \
	NETLIST=$(NS_ABS)/layout/eco.v BUILD=$(NS_ABS)/xcheck_netlist $(ECO2_SRC)/tools/xcheck.sh || status=1; \
	$(MAKE) ns-equiv || status=1; \
	NETLIST=$(NS_ABS)/layout/eco.v CHAINS=$(NS_ABS)/layout/scan_chains.txt SCAN_DIR=$(NS_ABS)/scan_shift \
		$(ECO2_SRC)/tools/scan_shift.sh || status=1; \
	$(NS_ENV) STAGE=routed DEF=$(NS_LAYOUT)/eco.def $(OPENROAD) -exit flow/check_floorplan.tcl \
		> $(NS)/check_routed_outline.log 2>&1 || status=1; \
	grep -h '^ok\|check:\|MISS' $(NS)/check_routed_outline.log; \
	python3 scripts/spares.py reach $(NS_LAYOUT)/eco.def || status=1; \
	$(MAKE) ns-clock-checks || status=1; \
	$(MAKE) powerup-replay || status=1; \
	$(MAKE) ns-netlist-replay || status=1; \
	if [ $$status -ne 0 ]; then echo "ns-own-checks: a check failed, see above"; fi; \
	exit $$status

# Port-register clock arrival against the mean (tabled; sign-off judges port skew) and the slew on
# every clock pin of gates, SRAMs and buffers at TT, which must stay within 60 ps
ns-clock-checks: $(NS_LAYOUT)/7_eco.odb
	mkdir -p $(NS)/tables
	$(NS_ENV) DEF=$(NS_LAYOUT)/eco.def SPEF=$(NS_LAYOUT)/eco_slow.spef $(OPENROAD) -no_init -exit \
		scripts/port_skew.tcl > $(NS)/tables/port_skew.txt 2>&1 || { tail -n 5 $(NS)/tables/port_skew.txt; exit 1; }
	sed -n '/^clock /,/^$$/p' $(NS)/tables/port_skew.txt
	$(NS_ENV) DEF=$(NS_LAYOUT)/eco.def SPEF=$(NS_LAYOUT)/eco_slow.spef $(OPENROAD) -no_init -exit \
		scripts/clock_pin_slew.tcl > $(NS)/tables/clock_pin_slew.txt 2>&1; status=$$?; \
		grep -A6 '^class' $(NS)/tables/clock_pin_slew.txt; grep '^clock_pin_slew:' $(NS)/tables/clock_pin_slew.txt; exit $$status

# The tables of the run records for a layout: clock-pin slew at TT, port-register arrival at SS, hold
# cells by endpoint class at FF and the ten worst setup paths at SS. Each table is written whatever its
# bound says, and a table that cannot be made stops the target.
# $(call layout_tables,BUILD,LAYOUT,ENV)
define layout_tables
	mkdir -p $(1)/tables
	$(3) DEF=$(2)/eco.def SPEF=$(2)/eco_slow.spef $(OPENROAD) -no_init -exit scripts/clock_pin_slew.tcl \
		> $(1)/tables/clock_pin_slew.txt 2>&1; grep -q '^clock_pin_slew: ' $(1)/tables/clock_pin_slew.txt
	$(3) DEF=$(2)/eco.def SPEF=$(2)/eco_slow.spef $(OPENROAD) -no_init -exit scripts/port_skew.tcl \
		> $(1)/tables/port_skew.txt 2>&1
	$(3) DEF=$(2)/eco.def SPEF=$(2)/eco_fast.spef REPAIR_LOGS="$(1)/logs/3_cts.log $(1)/logs/4_groute.log $(1)/logs/7_eco.log" \
		$(OPENROAD) -no_init -exit scripts/hold_cells.tcl > $(1)/tables/hold_cells.txt 2>&1
	$(3) DEF=$(2)/eco.def SPEF=$(2)/eco_slow.spef $(OPENROAD) -no_init -exit scripts/worst_paths.tcl \
		> $(1)/tables/worst_paths.txt 2>&1
	@echo "tables in $(1)/tables"
endef

.PHONY: lp-tables ns-tables
lp-tables: $(LP_LAYOUT)/7_eco.odb
	$(call layout_tables,$(LP),$(LP_LAYOUT),$(LP_ENV))

ns-tables: $(NS_LAYOUT)/7_eco.odb
	$(call layout_tables,$(NS),$(NS_LAYOUT),$(NS_ENV))

# SIGN-OFF
# The frozen start holds release 4.0's outline and pins, which releases 4.1 and 4.2 keep
NS_SIGNOFF_FLAGS ?=
ns-signoff: $(NS)/final.gds $(ECO2_SRC)/.patched
	@status=0; \
	$(SIGNOFF) run $(NS_CONFIG) -j $(SIGNOFF_JOBS) $(NS_SIGNOFF_FLAGS) --out build/signoff/bzura_ns || status=1; \
	$(MAKE) -k ns-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "ns-signoff: the sign-off run or an own check failed, see above"; fi; \
	exit $$status

# VIEWS
# The derivative has an abstract of its own: its outline and pins differ from every earlier release's
ns-views: $(NS)/final.gds
	rm -rf $(NS_VIEWS)
	$(call ns_logged,views_lef,ECO_DIR=$(NS_LAYOUT) $(call ns_pnr,flow/views.tcl))
	$(call ns_logged,views_ss,ECO_DIR=$(NS_LAYOUT) CORNER=slow $(call ns_pnr,flow/views_timing.tcl))
	$(call ns_logged,views_ff,ECO_DIR=$(NS_LAYOUT) CORNER=fast $(call ns_pnr,flow/views_timing.tcl))
	$(call ns_logged,views_sdc_func_ss,ECO_DIR=$(NS_LAYOUT) CORNER=slow MODE=func $(call ns_pnr,flow/views_sdc.tcl))
	$(call ns_logged,views_sdc_shift_ss,ECO_DIR=$(NS_LAYOUT) CORNER=slow MODE=shift $(call ns_pnr,flow/views_sdc.tcl))
	$(call ns_logged,views_sdc_func_ff,ECO_DIR=$(NS_LAYOUT) CORNER=fast MODE=func $(call ns_pnr,flow/views_sdc.tcl))
	$(call ns_logged,views_sdc_shift_ff,ECO_DIR=$(NS_LAYOUT) CORNER=fast MODE=shift $(call ns_pnr,flow/views_sdc.tcl))
	cp $(NS_LAYOUT)/eco_slow.spef $(NS_VIEWS)/bzura_ss.spef
	cp $(NS_LAYOUT)/eco_fast.spef $(NS_VIEWS)/bzura_ff.spef
	cp $(NS)/final.gds $(NS_VIEWS)/bzura.gds

ns-read-views:
	$(NS_ENV) $(MAKE) read-views VIEWS=$(NS_VIEWS) READBACK=$(NS)/readback

# The derivative's routed layout for its record, committed with this rule as its generator
ns-picture: $(NS_LAYOUT)/7_eco.odb
	DEF=$(NS_LAYOUT)/eco.def IMAGE=$(NS)/reports/routed.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/layout_image.tcl > $(NS)/logs/picture.log 2>&1
	convert $(NS)/reports/routed.png -resize 50% doc/layout_ns.png

# CONTINUOUS INTEGRATION
# The derivative from synthesis through detailed routing (and the ECO and spare stages), sign-off's early
# check on its placement, the routed flow gate with the floorplan check and its fault, its equivalence
# with the RTL, and sign-off's function checks of its configuration
ci-ns-early: $(NS)/2_place.odb
	$(SIGNOFF) run $(NS_CONFIG) --early $(NS)/2_place.def --out build/signoff/ci-ns-early

ci-ns-layout: ci-ns-early ns-check-routed ns-floorplan-fault ns-equiv

ci-ns-views: ns-views
	$(MAKE) ns-read-views

# The power-up cases from random start states and from X on ECO 2's patched RTL (tools/powerup_replay.sh):
# powerup, where the core reset ends before the first ring edge, and lateclock, where clk starts after
# the ring reset. The bench from a start of zeros sees neither fault.
powerup-replay: $(ECO2_SRC)/.patched
	cd $(ECO2_SRC) && BUILD=$(abspath $(NS)/powerup) tools/powerup_replay.sh

# The same cases on the derivative's routed netlist, from random start states alone
ns-netlist-replay: $(NS_LAYOUT)/7_eco.odb $(ECO2_SRC)/.patched
	cd $(ECO2_SRC) && NETLIST=$(NS_ABS)/layout/eco.v SEEDS=30 LATE_SEEDS=60 BUILD=$(NS_ABS)/powerup_netlist \
		tools/powerup_replay.sh

ci-ns-function: $(ECO2_SRC)/.patched
	$(SIGNOFF) run $(NS_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-ns-function
