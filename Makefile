BUILD ?= build
THREADS ?= 4
DIE_WIDTH ?= 2706
CLOCK_PERIOD_NS ?= 8.695
DESIGN ?= design.json

export BUILD DIE_WIDTH CLOCK_PERIOD_NS

RTL_FILES := $(shell python3 -c 'import json, os, sys; d = sys.argv[1]; print(" ".join(os.path.normpath(os.path.join(os.path.dirname(d), f)) for f in json.load(open(d))["files"]))' $(DESIGN))
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn global stitch place check early ci-flow picture added-cells clean FORCE

synth: $(BUILD)/synth/ldt.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
global: $(BUILD)/global.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/placed.odb

# A stage is redone when the hash of its inputs and settings changes: the
# stamp is rewritten, and so becomes newer than the stage's output, only then.
define hash_inputs
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.hash: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN)"; exit 1; }
	$(call hash_inputs,$(RTL_FILES) flow/synth.tcl,$(CLOCK_PERIOD_NS))

$(BUILD)/synth/ldt.v: $(STAMPS)/synth.hash
	mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	TMPDIR=/tmp SYNTH_DIR=$(BUILD)/synth FILE_LIST=$(BUILD)/synth/files.f \
	  yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	cat $(BUILD)/synth/cells.txt

$(STAMPS)/floorplan.hash: $(BUILD)/synth/ldt.v FORCE
	$(call hash_inputs,$< flow/floorplan.tcl flow/corners.tcl,$(DIE_WIDTH))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }

$(STAMPS)/scan.hash: $(BUILD)/floorplan.odb FORCE
	$(call hash_inputs,$< $(BUILD)/synth/tap_flops.txt flow/scan_replace.tcl flow/domains.tcl,)

$(BUILD)/scan.odb: $(STAMPS)/scan.hash
	$(OPENROAD) flow/scan_replace.tcl > $(LOGS)/scan.log 2>&1 || { tail -20 $(LOGS)/scan.log; exit 1; }
	grep "scan flops" $(LOGS)/scan.log

$(STAMPS)/pdn.hash: $(BUILD)/scan.odb FORCE
	$(call hash_inputs,$< flow/pdn.tcl,)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

$(STAMPS)/global.hash: $(BUILD)/pdn.odb FORCE
	$(call hash_inputs,$< flow/place.tcl flow/domains.tcl flow/settings.tcl constraints/ldt_common.sdc constraints/ldt_func.sdc,)

$(BUILD)/global.odb: $(STAMPS)/global.hash
	$(OPENROAD) flow/place.tcl > $(LOGS)/global.log 2>&1 || { tail -20 $(LOGS)/global.log; exit 1; }

$(STAMPS)/stitch.hash: $(BUILD)/global.odb FORCE
	$(call hash_inputs,$< $(BUILD)/synth/synchronizers.txt flow/scan_stitch.tcl flow/scan_order.py flow/domains.tcl,)

$(BUILD)/stitch.odb: $(STAMPS)/stitch.hash
	$(OPENROAD) flow/scan_stitch.tcl > $(LOGS)/stitch.log 2>&1 || { tail -20 $(LOGS)/stitch.log; exit 1; }
	tail -1 $(BUILD)/scan/hops.rpt

$(STAMPS)/placed.hash: $(BUILD)/stitch.odb FORCE
	$(call hash_inputs,$< flow/detail_place.tcl flow/reset_tree.tcl flow/settings.tcl constraints/ldt_common.sdc constraints/ldt_func.sdc,)

$(BUILD)/placed.odb: $(STAMPS)/placed.hash
	$(OPENROAD) flow/detail_place.tcl > $(LOGS)/placed.log 2>&1 || { tail -20 $(LOGS)/placed.log; exit 1; }
	cat $(BUILD)/reports/placed_summary.txt

# clock tree to GDS: clock trees and repair, global route, detailed route
# with fill, timing ECO on the routed database, hand-off views
PYTHON_EXE ?= python3
STAGE_TCL = flow/summary.tcl flow/corners.tcl flow/settings.tcl constraints/ldt_common.sdc constraints/ldt_func.sdc

.PHONY: cts groute route eco final

cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final/ldt.gds

$(STAMPS)/cts.hash: $(BUILD)/placed.odb FORCE
	$(call hash_inputs,$< flow/cts.tcl $(STAGE_TCL),)

$(BUILD)/cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	cat $(BUILD)/reports/cts_summary.txt

$(STAMPS)/groute.hash: $(BUILD)/cts.odb FORCE
	$(call hash_inputs,$< flow/global_route.tcl $(STAGE_TCL),)

$(BUILD)/groute.odb: $(STAMPS)/groute.hash
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/groute.log 2>&1 || { tail -20 $(LOGS)/groute.log; exit 1; }
	cat $(BUILD)/reports/groute_summary.txt

$(STAMPS)/route.hash: $(BUILD)/groute.odb FORCE
	$(call hash_inputs,$< flow/detail_route.tcl $(STAGE_TCL),)

$(BUILD)/route.odb: $(STAMPS)/route.hash
	$(OPENROAD) flow/detail_route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	cat $(BUILD)/reports/route_summary.txt

# a round whose routing leaves a net unrouted or in pieces routes those nets
# again in a second session (ECO_MEND=1) before it is judged.
# rounds of repair on the extracted routed database; each round is kept only
# if it mends what it was for without adding a miss: the macros' clock
# advance, electrical limits and hold; setup by sizing; hold alone, which
# has work only where the first round was dropped; then electrical
# limits twice, for what the sizing and then the first of them added; the
# pins within 10% of a limit; electrical limits once more, for what that
# round added; then setup by sizing again, for what the electrical rounds
# took, with the pins that this sizing pushes over a limit mended in it;
# then the gates on paths within 50 ps of a setup miss that drive long nets
# get a buffer and the buffers on those paths take a larger size; last, the
# registers whose clock pins slew over the limit get a buffer of their own
ECO_ROUNDS = design_hold setup hold electrical electrical_again electrical_margin electrical_last setup_last setup_paths clock_leaves
# a round that has not ended by then fails the stage, because a repair that
# could not run is not a pass. A round is meant to end within 20 minutes,
# less than one detailed route of the whole design (26 minutes at 8 threads
# in the route stage); the limit leaves room above that so that a slow round
# is seen in its time, not lost with the run. The router's guides tiles
# iteration can run as one worker on one thread: 26 minutes in one round of
# the sixth run, 12.8 minutes in the first call of a trial's setup round on
# the seventh run's database, and over 50 minutes in another trial of the
# same round, so a round with two or three calls of the router needs up to
# 90 minutes before it can be said not to end.
ECO_ROUND_SECONDS = 5400

$(STAMPS)/eco.hash: $(BUILD)/route.odb FORCE
	$(call hash_inputs,$< $(BUILD)/route_slow.spef $(BUILD)/route_fast.spef flow/eco.tcl flow/eco_electrical.tcl flow/eco_reroute.tcl flow/checks/spef_opens.py $(STAGE_TCL),$(ECO_ROUNDS) $(ECO_ROUND_SECONDS))

$(BUILD)/eco.odb: $(STAMPS)/eco.hash
	cp $(BUILD)/route.odb $(BUILD)/eco_accepted.odb
	for corner in slow fast; do cp $(BUILD)/route_$$corner.spef $(BUILD)/eco_accepted_$$corner.spef; done
	rm -f $(BUILD)/reports/eco_rounds.txt
	for round in $(ECO_ROUNDS); do \
	  rm -f $(BUILD)/eco_mend_state.tcl; \
	  for mend in 0 1; do \
	    if [ $$mend -eq 1 ] && [ ! -f $(BUILD)/eco_mend_state.tcl ]; then break; fi; \
	    log=$(LOGS)/eco_$$round$$( [ $$mend -eq 1 ] && echo _mend ).log; \
	    ECO_ROUND=$$round ECO_MEND=$$mend timeout $(ECO_ROUND_SECONDS) $(OPENROAD) flow/eco.tcl > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 124 ]; then \
	      echo "FAIL ECO round $$round stopped after $(ECO_ROUND_SECONDS) s"; tail -5 $$log; exit 1; \
	    elif [ $$status -ne 0 ]; then tail -20 $$log; exit 1; fi; \
	  done; \
	done
	rm -f $(BUILD)/eco_mend_state.tcl
	mv $(BUILD)/eco_accepted.odb $@
	cat $(BUILD)/reports/eco_rounds.txt

$(STAMPS)/final.hash: $(BUILD)/eco.odb FORCE
	$(call hash_inputs,$< flow/finish.tcl flow/net_names.tcl flow/stream.py flow/eco_reroute.tcl $(STAGE_TCL),)

$(BUILD)/final/ldt.gds: $(STAMPS)/final.hash
	$(OPENROAD) flow/finish.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
	$(PYTHON_EXE) flow/stream.py ldt $(BUILD)/final/ldt.def $@ > $(LOGS)/stream.log 2>&1 || { tail -20 $(LOGS)/stream.log; exit 1; }
	cat $(BUILD)/reports/final_summary.txt $(LOGS)/stream.log

# checks of the placed design against the floorplan and scan targets, and of
# every mode's constraints: a warning while they are read fails too
MODES = func shift capture mbist

CHECK_STAGE ?= placed

check: $(BUILD)/$(CHECK_STAGE).odb
	status=0; \
	for mode in $(MODES); do \
	  MODE=$$mode LAYOUT_DB=$< $(OPENROAD) flow/checks/constraints.tcl > $(LOGS)/check_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(LOGS)/check_$$mode.log || { echo "FAIL constraints $$mode did not run"; status=1; }; \
	  if grep -E "^(\[WARNING|Warning)" $(LOGS)/check_$$mode.log | grep -v ODB-; then echo "FAIL constraints $$mode: warnings"; status=1; fi; \
	done; \
	LAYOUT_DB=$< LAYOUT_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/checks/placed.tcl > $(LOGS)/check_$(CHECK_STAGE).log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|OPEN|NOTE|ERROR)" $(LOGS)/check_$(CHECK_STAGE).log || { echo "FAIL layout checks did not run"; status=1; }; \
	exit $$status

early: $(BUILD)/placed.odb
	signoff run signoff/ldt.toml -j $(THREADS) --early $(BUILD)/placed.odb --out $(BUILD)/signoff/early

ci-flow: check early

# layout picture of the placed design
picture: runs/placed.png runs/layout.png

runs/placed.png: $(BUILD)/placed.odb flow/picture.tcl flow/picture.py
	mkdir -p runs
	$(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 flow/picture.py $(BUILD)/placed.def $@ 1200

# layout picture of the final design for the README: routing on Metal2 to
# Metal5 and the supply straps, from the GDS
runs/layout.png: $(BUILD)/final/ldt.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $@ 1200

# cells that each stage adds, by kind, from every stage's database
ADDED_STAGES = floorplan scan global stitch placed cts groute route eco
ADDED_TITLE ?= Added cells

added-cells: $(BUILD)/eco.odb
	mkdir -p $(BUILD)/cells
	for stage in $(ADDED_STAGES); do \
	  STAGE=$$stage OUT=$(BUILD)/cells/$$stage.txt $(OPENROAD) flow/cell_list.tcl > $(LOGS)/cells_$$stage.log 2>&1 \
	    || { tail -5 $(LOGS)/cells_$$stage.log; exit 1; }; \
	done
	python3 flow/added_cells.py $(BUILD)/cells $(BUILD)/reports/added_cells.rst "$(ADDED_TITLE)"
	cat $(BUILD)/reports/added_cells.rst

# power of a sign-off run by kind of cell and by unit, as runs/power_table_RUN.rst
.PHONY: power-table
power-table:
	@test -n "$(RUN)" || { echo "power-table: give the run's name, e.g. make power-table RUN=release12"; exit 1; }
	python3 flow/power_table.py $(BUILD)/signoff/ldt/power/instances.tsv runs/power_table_$(RUN).rst $(RUN)
	cat runs/power_table_$(RUN).rst

clean:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/scan $(BUILD)/signoff/early \
	  $(BUILD)/floorplan.odb $(BUILD)/scan.odb $(BUILD)/pdn.odb $(BUILD)/global.odb $(BUILD)/stitch.odb \
	  $(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/supply_taps.txt \
	  $(BUILD)/cts.odb $(BUILD)/groute.odb $(BUILD)/route.odb $(BUILD)/eco.odb $(BUILD)/final $(BUILD)/*.spef

# the test command of continuous integration: checks on the RTL, the model,
# the unit benches, then the flow through global placement with its checks
.PHONY: ci ci-global ci-check test-antenna test-rtl test-model test-units test-lanes test-bench test-gating mbist-gate

ci-check: $(BUILD)/stitch.odb
	$(MAKE) check CHECK_STAGE=stitch

ci: test-rtl test-model test-units test-lanes test-bench test-gating test-antenna test-eco-reroute test-diodes test-net-names ci-global

# the flow through global placement and scan stitching, with the floorplan,
# scan and constraint checks of every mode
ci-global: ci-check $(BUILD)/global.odb
	signoff run signoff/ldt.toml -j $(THREADS) --early $(BUILD)/global.odb --out $(BUILD)/signoff/early_global

test-rtl:
	signoff run signoff/ldt.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/rtl

test-model:
	python3 model/test_model.py
	python3 model/test_kalman.py

test-units:
	BUILD_DIR=$(abspath $(BUILD))/unit_test tests/unit/test/run.sh
	$(MAKE) -C tests/unit/kalman run BUILD=$(abspath $(BUILD))/unit_kalman
	tests/unit/scorer/run_scorer.sh $(abspath $(BUILD))/unit_scorer
	WORK=$(abspath $(BUILD))/unit_frontend tests/unit/frontend/run.sh

test-lanes:
	LANES_BUILD=$(abspath $(BUILD))/lanes tests/lanes/run.sh

# each gated unit beside a copy with every clock gate open
test-gating:
	tests/gating/kalman/run.sh $(abspath $(BUILD))/gating/kalman
	tests/gating/mbist/run.sh $(abspath $(BUILD))/gating/mbist
	tests/gating/accumulator/run.sh $(abspath $(BUILD))/gating/accumulator
	tests/gating/control/run.sh $(abspath $(BUILD))/gating/control
	tests/gating/datapath/run.sh $(abspath $(BUILD))/gating/datapath

# every bench run with the probes at the macro pins
test-bench:
	BENCH_BUILD=$(abspath $(BUILD))/bench tests/bench/run.sh

# memory BIST on the final netlist, with a fault planted at the top word
# of a band bank and of u_kalman_cov
mbist-gate: $(BUILD)/final/ldt.gds
	tests/mbist_gate/run.sh $(BUILD)/final/ldt.v $(abspath $(BUILD))/own/mbist_gate

# hand-off views from the final database, each timing corner and mode in a
# session of its own so that the fast corner's model holds fast delays only.
# mbist has the clocks, port budgets and port constants of func, so the func
# models serve it.
.PHONY: views own-checks signoff
VIEWS = $(BUILD)/views
VIEW_ENV = FINAL_ODB=$(BUILD)/final/ldt.odb VIEWS_DIR=$(VIEWS)
MODEL_MODES = func shift capture

views: $(BUILD)/final/ldt.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	cp $(BUILD)/final/ldt.gds $(VIEWS)/ldt.gds
	cp $(BUILD)/scan/chains.def $(VIEWS)/ldt_scan_chains.def
	cp $(BUILD)/scan/chains.txt $(VIEWS)/ldt_scan_chains.txt
	$(VIEW_ENV) VIEW=layout $(OPENROAD) flow/views.tcl > $(LOGS)/views_layout.log 2>&1 || { tail -20 $(LOGS)/views_layout.log; exit 1; }
	for corner in slow typ fast; do \
	  $(VIEW_ENV) VIEW=corner CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(MODEL_MODES); do \
	  for corner in slow typ fast; do \
	    $(VIEW_ENV) VIEW=model MODE=$$mode CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	for mode in $(MODES); do \
	  $(VIEW_ENV) VIEW=sdc MODE=$$mode $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$mode.log 2>&1 || { tail -20 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	python3 flow/checks/views_agree.py $(VIEWS) > $(LOGS)/views_agree.log 2>&1 || { cat $(LOGS)/views_agree.log; exit 1; }
	cat $(LOGS)/views_agree.log
	ls -l $(VIEWS)

# the project's own checks on the final layout and netlist
own-checks: $(BUILD)/final/ldt.gds
	status=0; \
	tests/scan/run.sh $(BUILD)/final/ldt.v $(BUILD)/scan/chains.def $(abspath $(BUILD))/own/scan || status=1; \
	tests/mbist_gate/run.sh $(BUILD)/final/ldt.v $(abspath $(BUILD))/own/mbist_gate || status=1; \
	XSTATE_WORK=$(abspath $(BUILD))/own/xstate_rtl flow/checks/xstate.sh || status=1; \
	XSTATE_WORK=$(abspath $(BUILD))/own/xstate_netlist flow/checks/xstate.sh $(BUILD)/final/ldt.v || status=1; \
	LAYOUT_DB=$(BUILD)/final/ldt.odb LAYOUT_STAGE=final timeout 3600 $(OPENROAD) flow/checks/placed.tcl > $(LOGS)/own_layout.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|OPEN|NOTE|ERROR)" $(LOGS)/own_layout.log || { echo "FAIL layout checks did not run"; status=1; }; \
	timeout 1800 $(PYTHON_EXE) flow/checks/tm2_spacing.py $(BUILD)/final/ldt.gds || status=1; \
	$(PYTHON_EXE) flow/checks/spef_opens.py $(BUILD)/final_slow.spef --nets $(BUILD)/final_nets.txt > $(LOGS)/own_opens.log 2>&1 || status=1; \
	tail -5 $(LOGS)/own_opens.log; \
	mkdir -p $(BUILD)/own; \
	for stage in groute final/ldt; do \
	  LAYOUT_DB=$(BUILD)/$$stage.odb OUT=$(BUILD)/own/diodes_$$(basename $$stage).txt $(OPENROAD) flow/checks/diode_places.tcl > $(LOGS)/own_diodes_$$(basename $$stage).log 2>&1 || status=1; \
	done; \
	python3 flow/checks/diodes_kept.py $(BUILD)/own/diodes_groute.txt $(BUILD)/own/diodes_ldt.txt > $(LOGS)/own_diodes.log 2>&1 || status=1; \
	tail -5 $(LOGS)/own_diodes.log; \
	for mode in $(MODES); do \
	  MODE=$$mode LAYOUT_DB=$(BUILD)/final/ldt.odb SPEF=$(BUILD)/final_CORNER.spef timeout 3600 $(OPENROAD) flow/checks/clock_slew.tcl > $(LOGS)/own_slew_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|NOTE)" $(LOGS)/own_slew_$$mode.log || { echo "FAIL clock slew $$mode did not run"; status=1; }; \
	done; \
	exit $$status

# antenna ratios on the final GDS with the macros' own wire and gates, a
# driver or diode counting only from the metal that joins it; over half an
# hour on the whole block, so it runs beside the other checks
.PHONY: antenna-check
antenna-check: $(BUILD)/final/ldt.gds
	mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/checks/antenna_strict.py $(BUILD)/final/ldt.gds ldt $(BUILD)/final/ldt.def $(abspath $(BUILD))/own/antenna 4 \
	  > $(LOGS)/own_antenna.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|NOTE)" $(LOGS)/own_antenna.log || { echo "FAIL antenna check did not run"; status=1; }; exit $$status

# the antenna check on three small layouts: it must fail on two of them
test-antenna:
	$(PYTHON_EXE) flow/checks/antenna_strict.py --self-test $(abspath $(BUILD))/antenna_self_test

# the ECO's choice of nets to route again, on a small layout with a cell
# moved onto another net's wire, and the open check on a whole net, a cut
# net and an unrouted one: each must give the right verdict
.PHONY: test-eco-reroute
test-eco-reroute:
	mkdir -p $(LOGS)
	CASE_DIR=$(abspath $(BUILD))/eco_reroute_case $(OPENROAD) flow/checks/eco_reroute_case.tcl > $(LOGS)/eco_reroute_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(LOGS)/eco_reroute_case.log || { echo "FAIL eco_reroute self-test did not run"; status=1; }; \
	  grep -q "^PASS eco_reroute self-test" $(LOGS)/eco_reroute_case.log || status=1; exit $$status
	python3 flow/checks/spef_opens.py --self-test $(abspath $(BUILD))/spef_opens_self_test

# the check that the macro antenna diodes stand where global routing put
# them, on an unchanged listing and on a moved, a turned and a missing diode
.PHONY: test-diodes
test-diodes:
	python3 flow/checks/diodes_kept.py --self-test $(abspath $(BUILD))/diodes_self_test

# the final stage's renaming of a net that bears an instance's name, on a
# small layout with such a net and its first new name already taken
.PHONY: test-net-names
test-net-names:
	mkdir -p $(LOGS)
	CASE_DIR=$(abspath $(BUILD))/net_names_case $(OPENROAD) flow/checks/net_names_case.tcl > $(LOGS)/net_names_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(LOGS)/net_names_case.log || { echo "FAIL net_names self-test did not run"; status=1; }; \
	  grep -q "^PASS net_names self-test" $(LOGS)/net_names_case.log || status=1; exit $$status

# every result from a clean checkout: the flow to GDS, the hand-off views,
# the whole sign-off run, power on the memory test beside the sustained
# workload, and the own checks. SIGNOFF_ARGS=--release applies the release
# bars, whose record check compares the run's figures with runs/signoff.csv.
SIGNOFF_ARGS ?=

# the figures of the final database into runs/signoff.csv, for a commit ahead
# of the release run: the sign-off command writes the record only in a run
# of its own, without --release
.PHONY: signoff-record
signoff-record: $(BUILD)/final/ldt.gds
	signoff run signoff/ldt.toml -j $(THREADS) -D build=$(BUILD) --record --out $(BUILD)/signoff/record

# the four parts read the final database only, so they run side by side
.PHONY: signoff-run signoff-power

signoff: $(BUILD)/final/ldt.gds
	$(MAKE) -j 5 -k views signoff-run signoff-power own-checks antenna-check

signoff-run: $(BUILD)/final/ldt.gds
	signoff run signoff/ldt.toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ldt

signoff-power: $(BUILD)/final/ldt.gds
	signoff run signoff/ldt.toml -j 2 -D build=$(BUILD) -D workload=test=mbist --only power,ir \
	  --out $(BUILD)/signoff/power_mbist
