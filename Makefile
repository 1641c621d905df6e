SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LANES ?= 4
THREADS ?= 8
export LANES THREADS

BUILD := build/kinver_ec
REPORTS := $(BUILD)/reports
VIEWS := $(BUILD)/views
RTL := $(shell grep -v '^[[:space:]]*$$' rtl/files.f)
SDC := constraints/kinver_ec.sdc
SETTINGS := flow/settings.tcl flow/pin_order.txt $(SDC)
OPENROAD := openroad -exit -no_init -threads $(THREADS)
CONFIG := signoff/kinver_ec.toml

.PHONY: all synth floorplan pdn place cts groute route eco last finish views \
        checks check-floorplan check-fanout check-fanout-placed check-clock-gates check-balance \
        check-scan-shift check-reset-x check-latency check-clock-tree \
        check-floorplan-routed check-fanout-routed check-balance-routed check-views compare-models \
        selftests check-fanout-selftest check-clock-gates-selftest check-balance-selftest \
        check-scan-shift-selftest check-reset-x-selftest check-latency-selftest check-clock-tree-selftest \
        check-floorplan-selftest check-views-selftest early ci ci-function vectors-current signoff model-cases pin-table clean

all: finish

# STAGES
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
last: $(BUILD)/7_last.odb
finish: $(BUILD)/8_final.odb

# The lane count is kept in a file that changes only with its value, so a new LANES reruns synthesis.
$(BUILD)/lanes.txt: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(BUILD)/1_synth.v: rtl/files.f $(RTL) flow/synth.tcl $(BUILD)/lanes.txt
	@mkdir -p $(REPORTS)
	TMPDIR=/tmp yosys -q -l $(REPORTS)/1_synth.log -c flow/synth.tcl
	@cat $(REPORTS)/1_synth.summary.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/3_pdn.log flow/pdn.tcl

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb flow/place.tcl scripts/parasitics.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/4_place.log flow/place.tcl

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb flow/cts.tcl flow/clock_tree.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/5_cts.log flow/cts.tcl

$(BUILD)/6_groute.odb: $(BUILD)/5_cts.odb flow/groute.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/6_groute.log flow/groute.tcl

$(BUILD)/7_route.odb: $(BUILD)/6_groute.odb flow/route.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/7_route.log flow/route.tcl

$(BUILD)/7_eco_unrepaired.odb: $(BUILD)/7_route.odb flow/eco.tcl flow/extract.tcl scripts/parasitics.tcl scripts/port_registers.tcl scripts/eco_edit.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/7_eco.log flow/eco.tcl

$(BUILD)/7_eco.odb: $(BUILD)/7_eco_unrepaired.odb flow/eco_antennas.tcl scripts/eco_edit.tcl flow/extract.tcl scripts/parasitics.tcl $(SETTINGS)
	ECO_STAGE=7_eco $(OPENROAD) -log $(REPORTS)/7_eco_antennas.log flow/eco_antennas.tcl

$(BUILD)/7_last_unrepaired.odb: $(BUILD)/7_eco.odb flow/eco_last.tcl scripts/eco_edit.tcl flow/extract.tcl scripts/parasitics.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/7_last.log flow/eco_last.tcl

$(BUILD)/7_last.odb: $(BUILD)/7_last_unrepaired.odb flow/eco_antennas.tcl scripts/eco_edit.tcl flow/extract.tcl scripts/parasitics.tcl $(SETTINGS)
	ECO_STAGE=7_last $(OPENROAD) -log $(REPORTS)/7_last_antennas.log flow/eco_antennas.tcl

$(BUILD)/8_final.odb: $(BUILD)/7_last.odb flow/finish.tcl $(SETTINGS)
	$(OPENROAD) -log $(REPORTS)/8_finish.log flow/finish.tcl

# HAND-OFF VIEWS
VIEW_NAMES := kinver_ec.gds kinver_ec.lef kinver_ec.v kinver_ec_power.v kinver_ec.sdc kinver_ec_shift.sdc \
              kinver_ec_slow.spef kinver_ec_fast.spef kinver_ec_slow.lib kinver_ec_fast.lib pin_order.txt
VIEW_SPEF := $(VIEWS)/kinver_ec_slow.spef $(VIEWS)/kinver_ec_fast.spef

views: $(addprefix $(VIEWS)/,$(VIEW_NAMES))

# finish.tcl writes the GDS in the same session as the final database.
$(VIEWS)/kinver_ec.gds: $(BUILD)/8_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/8_final.gds $@

$(VIEWS)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/kinver_ec.lef: $(BUILD)/8_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(REPORTS)
	VIEW=lef $(OPENROAD) -log $(REPORTS)/9_views_lef.log flow/views.tcl

$(VIEWS)/kinver_ec.v $(VIEWS)/kinver_ec_power.v &: $(BUILD)/8_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(REPORTS)
	VIEW=netlist $(OPENROAD) -log $(REPORTS)/9_views_netlist.log flow/views.tcl

$(VIEWS)/kinver_ec_%.spef: $(BUILD)/8_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(REPORTS)
	VIEW=spef_$* $(OPENROAD) -log $(REPORTS)/9_views_spef_$*.log flow/views.tcl

$(VIEWS)/kinver_ec.sdc: $(BUILD)/8_final.odb $(VIEW_SPEF) flow/views.tcl $(SETTINGS)
	VIEW=sdc_func $(OPENROAD) -log $(REPORTS)/9_views_sdc_func.log flow/views.tcl

$(VIEWS)/kinver_ec_shift.sdc: $(BUILD)/8_final.odb $(VIEW_SPEF) flow/views.tcl $(SETTINGS) constraints/kinver_ec_shift.sdc
	VIEW=sdc_shift $(OPENROAD) -log $(REPORTS)/9_views_sdc_shift.log flow/views.tcl

$(VIEWS)/kinver_ec_%.lib: $(BUILD)/8_final.odb $(VIEWS)/kinver_ec_%.spef flow/views.tcl $(SETTINGS)
	VIEW=slews_$* $(OPENROAD) -log $(REPORTS)/9_views_slews_$*.log flow/views.tcl
	VIEW=lib_$* $(OPENROAD) -log $(REPORTS)/9_views_lib_$*.log flow/views.tcl

# OWN CHECKS
checks: check-floorplan check-fanout check-fanout-placed check-clock-gates check-balance check-scan-shift check-reset-x \
        check-latency check-clock-tree check-floorplan-routed check-fanout-routed check-balance-routed check-views

check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) -log $(REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

check-fanout: $(BUILD)/1_synth.v
	DESIGN=$< $(OPENROAD) -log $(REPORTS)/check_fanout_synth.log scripts/check_fanout.tcl

check-fanout-placed: $(BUILD)/4_place.odb
	DESIGN=$< $(OPENROAD) -log $(REPORTS)/check_fanout_place.log scripts/check_fanout.tcl

check-clock-gates: $(BUILD)/1_synth.v
	DESIGN=$< $(OPENROAD) -log $(REPORTS)/clock_gate_ratio.log scripts/clock_gate_ratio.tcl

check-balance: $(BUILD)/4_place.odb flow/stages.tcl
	DESIGN=$< $(OPENROAD) -log $(REPORTS)/check_balance.log scripts/check_balance.tcl

# The chains are stitched in placement and stay as they are, so any later stage can be given.
SCAN_STAGE ?= 4_place
SCAN_DESIGN ?= $(BUILD)/$(SCAN_STAGE).odb

check-scan-shift: $(SCAN_DESIGN)
	@mkdir -p $(REPORTS)
	DESIGN=$< OUTPUT_DIR=$(BUILD)/scan_shift bash scripts/scan_shift.sh 2>&1 | tee $(REPORTS)/check_scan_shift.log

check-reset-x: rtl/files.f $(RTL)
	@mkdir -p $(REPORTS)
	OUTPUT_DIR=$(BUILD)/reset_x bash scripts/reset_x_check.sh 2>&1 | tee $(REPORTS)/check_reset_x.log

check-latency: rtl/files.f $(RTL)
	@mkdir -p $(REPORTS)
	OUTPUT_DIR=$(BUILD)/latency bash scripts/latency_check.sh 2>&1 | tee $(REPORTS)/check_latency.log

# ROUTED DESIGN
CLOCK_DESIGN ?= $(BUILD)/8_final.odb

check-clock-tree: $(CLOCK_DESIGN)
	@mkdir -p $(REPORTS)
	DESIGN=$< BUILD_DIR=$(BUILD) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/check_clock_tree.log

check-floorplan-routed: $(BUILD)/8_final.odb
	@mkdir -p $(REPORTS)
	FLOORPLAN_ODB=$< $(OPENROAD) -log $(REPORTS)/check_floorplan_routed.log scripts/check_floorplan.tcl

check-fanout-routed: $(BUILD)/8_final.odb
	@mkdir -p $(REPORTS)
	DESIGN=$< $(OPENROAD) -log $(REPORTS)/check_fanout_routed.log scripts/check_fanout.tcl

check-balance-routed: $(BUILD)/8_final.odb flow/stages.tcl
	@mkdir -p $(REPORTS)
	DESIGN=$< BUILD_DIR=$(BUILD) $(OPENROAD) -log $(REPORTS)/check_balance_routed.log scripts/check_balance.tcl

# HAND-OFF VIEWS
VIEW_CHECK_INPUTS := $(VIEWS)/kinver_ec.lef $(VIEWS)/kinver_ec.gds $(VIEWS)/kinver_ec.v $(VIEWS)/pin_order.txt

check-views: $(VIEW_CHECK_INPUTS) scripts/check_views.py
	@mkdir -p $(REPORTS)
	$(PYTHON_EXE) scripts/check_views.py $(VIEW_CHECK_INPUTS) 2>&1 | tee $(REPORTS)/check_views.log

# A comparison for the run record, not a check: each Liberty model timed in a wrapper against the
# flat block, and the views' netlist, SPEF and SDC against the database, in func mode.
compare-models: views scripts/compare_models.tcl
	@mkdir -p $(REPORTS)
	for corner in slow fast; do \
	  for role in flat netlist model; do \
	    ROLE=$$role CORNER=$$corner $(OPENROAD) -log $(REPORTS)/compare_models_$${role}_$$corner.log \
	      scripts/compare_models.tcl > /dev/null; \
	  done; \
	done
	ROLE=table $(OPENROAD) -no_splash scripts/compare_models.tcl | tee $(REPORTS)/compare_models.txt

# Each check is run once on an input that it must reject, and the run passes only if the
# check fails with its own verdict, not with a crash.
selftests: check-floorplan-selftest check-fanout-selftest check-clock-gates-selftest check-balance-selftest \
           check-scan-shift-selftest check-reset-x-selftest check-latency-selftest check-clock-tree-selftest

check-floorplan-selftest: $(BUILD)/4_place.odb scripts/floorplan_selftest.tcl
	$(OPENROAD) -log $(REPORTS)/floorplan_selftest_copy.log scripts/floorplan_selftest.tcl
	! FLOORPLAN_ODB=$(BUILD)/floorplan_selftest.odb $(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_selftest.log 2>&1
	grep -q '^FAIL bin_tlast is not between the tap ladder and the lower bin memory' $(REPORTS)/check_floorplan_selftest.log
	@echo "PASS check_floorplan rejects bin_tlast under the lower bin memory"

check-fanout-selftest: $(BUILD)/1_synth.v
	! DESIGN=$< FANOUT_LIMIT=4 $(OPENROAD) scripts/check_fanout.tcl > $(REPORTS)/check_fanout_selftest.log 2>&1
	grep -q '^FAIL fanout' $(REPORTS)/check_fanout_selftest.log
	@echo "PASS check_fanout rejects a limit of 4"

check-clock-gates-selftest: $(BUILD)/1_synth.v
	! DESIGN=$< GATED_SHARE_MIN=101 $(OPENROAD) scripts/clock_gate_ratio.tcl > $(REPORTS)/clock_gate_ratio_selftest.log 2>&1
	grep -q '^FAIL clock gates' $(REPORTS)/clock_gate_ratio_selftest.log
	@echo "PASS clock_gate_ratio rejects a minimum of 101%"

check-balance-selftest: $(BUILD)/4_place.odb
	echo 'set stages {missing {^no_such_register_q\[}}' > $(REPORTS)/stages_unmatched.tcl
	! DESIGN=$< STAGES=$(REPORTS)/stages_unmatched.tcl $(OPENROAD) scripts/check_balance.tcl > $(REPORTS)/check_balance_selftest.log 2>&1
	grep -q '^FAIL balance' $(REPORTS)/check_balance_selftest.log
	@echo "PASS check_balance rejects a stage that matches no register"

# Two scan pins are reconnected in a copy of the netlist: the head of chain 0 is fed from
# scan_in[1], and the second flop of chain 7 from scan_in[7], which bypasses the first.
SCAN_SELFTEST := $(BUILD)/scan_shift_selftest

# Each scan input passes a port buffer, so a chain starts at that buffer's output net.
check-scan-shift-selftest: $(SCAN_DESIGN)
	@mkdir -p $(SCAN_SELFTEST) $(REPORTS)
	DESIGN=$< OUTPUT_DIR=$(SCAN_SELFTEST) $(OPENROAD) scripts/scan_shift.tcl > $(REPORTS)/check_scan_shift_selftest.log 2>&1
	perl -e 'local $$/ = ";\n"; my @cells = <>; my $$count = 0; my %in;' \
	  -e 'for (@cells) { $$in{$$1} = $$2 if /\.A\((scan_in\[\d\])\),\s*\.X\(([^()]+)\)/ }' \
	  -e 'my @net = map { $$in{"scan_in[$$_]"} // "scan_in[$$_]" } (0, 1, 7);' \
	  -e 'my ($$first) = grep { /\.SCD\(\Q$$net[2]\E\)/ } @cells;' \
	  -e 'my ($$q) = $$first =~ /\.Q\(([^()]+)\)/ or die "no chain 7\n";' \
	  -e 'for (@cells) { $$count += s/\.SCD\(\Q$$net[0]\E\)/.SCD($$net[1])/; $$count += s/\.SCD\(\Q$$q\E\)/.SCD($$net[2])/ }' \
	  -e '$$count == 2 or die "$$count pins reconnected\n"; print @cells;' \
	  $(SCAN_SELFTEST)/netlist.v > $(SCAN_SELFTEST)/broken.v
	! DESIGN=$(SCAN_SELFTEST)/broken.v OUTPUT_DIR=$(SCAN_SELFTEST) bash scripts/scan_shift.sh >> $(REPORTS)/check_scan_shift_selftest.log 2>&1
	grep -q '^FAIL scan shift: chain 0 returns no shifted copy' $(REPORTS)/check_scan_shift_selftest.log
	grep -q '^FAIL scan shift: chain 7 returns its pattern after [0-9]* shifts, expected' $(REPORTS)/check_scan_shift_selftest.log
	@echo "PASS scan_shift rejects a crossed chain 0 and a chain 7 one flop short"

# A copy of the RTL in which tx_valid_q loses its reset.
RESET_SELFTEST := $(BUILD)/reset_x_selftest

check-reset-x-selftest: rtl/files.f $(RTL)
	rm -rf $(RESET_SELFTEST)
	mkdir -p $(RESET_SELFTEST) $(REPORTS)
	cp -r rtl $(RESET_SELFTEST)/rtl
	sed -i '/tx_valid_q *<= 1.b0;/d' $(RESET_SELFTEST)/rtl/kec_cancel.sv
	! cmp -s rtl/kec_cancel.sv $(RESET_SELFTEST)/rtl/kec_cancel.sv
	sed 's|^rtl/|$(RESET_SELFTEST)/rtl/|' rtl/files.f > $(RESET_SELFTEST)/files.f
	! FILES=$(RESET_SELFTEST)/files.f OUTPUT_DIR=$(RESET_SELFTEST) bash scripts/reset_x_check.sh > $(REPORTS)/check_reset_x_selftest.log 2>&1
	grep -q '^FAIL reset x: tx_tvalid is x' $(REPORTS)/check_reset_x_selftest.log
	@echo "PASS reset_x_check rejects tx_valid_q without reset"

# A bound of 14 cycles lies below the 15 of the cycle table, so both loop delays must miss it.
check-latency-selftest: rtl/files.f $(RTL)
	@mkdir -p $(REPORTS)
	! LATENCY_BOUND=14 OUTPUT_DIR=$(BUILD)/latency_selftest bash scripts/latency_check.sh \
	  > $(REPORTS)/check_latency_selftest.log 2>&1
	grep -q '^FAIL latency: loop delay 2: [0-9]* cycles, bound 14$$' $(REPORTS)/check_latency_selftest.log
	grep -q '^FAIL latency: loop delay 17: [0-9]* cycles, bound 14$$' $(REPORTS)/check_latency_selftest.log
	@echo "PASS latency_check rejects a bound of 14 cycles"

# CI builds no clock tree, so the placed database is given. A window of 1 ps must be missed, and
# the verdict must be the window's own. The placed database has no routes, so the route checks
# must fail as not run.
CLOCK_SELFTEST_DESIGN ?= $(BUILD)/4_place.odb

check-clock-tree-selftest: $(CLOCK_SELFTEST_DESIGN)
	@mkdir -p $(REPORTS)
	! DESIGN=$< BUILD_DIR=$(BUILD)/clock_tree_selftest CLOCK_WINDOW_NS=0.001 $(OPENROAD) scripts/clock_report.tcl \
	  > $(REPORTS)/check_clock_tree_selftest.log 2>&1
	grep -q '^FAIL clock tree: .*, [-+][0-9.]* ns against 0.001 ns$$' $(REPORTS)/check_clock_tree_selftest.log
	grep -q '^FAIL clock tree: not routed, ' $(REPORTS)/check_clock_tree_selftest.log
	@echo "PASS clock_report rejects a clock window of 1 ps and a database without routes"

# A copy of the abstract in which rx_tdata[0] is moved one track east and the Metal4 obstruction
# is left out. CI builds no layout, so make signoff runs this one.
VIEW_SELFTEST := $(REPORTS)/views_selftest

check-views-selftest: $(VIEW_CHECK_INPUTS) scripts/check_views.py
	@mkdir -p $(VIEW_SELFTEST)
	perl -0pe 's/(PIN rx_tdata\[0\]\n.*?RECT +)(\S+) (\S+) (\S+)/sprintf("%s%.3f %s %.3f", $$1, $$2 + 0.48, $$3, $$4 + 0.48)/se or die "no pin rx_tdata[0]\n";' \
	  -e 's/\n    LAYER Metal4 ;\n(      RECT [^\n]*\n)+/\n/ or die "no Metal4 obstruction\n"' \
	  $(VIEWS)/kinver_ec.lef > $(VIEW_SELFTEST)/kinver_ec.lef
	! $(PYTHON_EXE) scripts/check_views.py $(VIEW_SELFTEST)/kinver_ec.lef $(wordlist 2,4,$(VIEW_CHECK_INPUTS)) \
	  > $(REPORTS)/check_views_selftest.log 2>&1
	grep -q '^FAIL views: pin rx_tdata\[0\]: 1 of its 1 shapes' $(REPORTS)/check_views_selftest.log
	grep -q '^FAIL views: Metal4: [0-9]* shapes of the layout lie outside' $(REPORTS)/check_views_selftest.log
	@echo "PASS check_views rejects a pin moved by one track and a missing Metal4 obstruction"

# SIGN-OFF
early: $(BUILD)/4_place.odb
	signoff run $(CONFIG) --early $< --out build/signoff/early

ci:
	bash scripts/ci.sh

# The vectors are generated, so a fresh run of the generator must leave the committed files unchanged.
vectors-current:
	python3 model/make_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

# The goals wait for the full run, since the die area goal needs a layout.
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares against.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) clean
	$(MAKE) finish views
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS) 2>&1 | tee $(REPORTS)/signoff.log || status=1; \
	$(MAKE) -k checks check-views-selftest SCAN_STAGE=8_final || status=1; \
	exit $$status

# PIN TABLE OF THE INTEGRATION NOTES
pin-table: $(BUILD)/2_floorplan.odb scripts/pin_table.tcl
	$(OPENROAD) scripts/pin_table.tcl

# MODEL
model-cases:
	python3 model/make_cases.py

clean:
	rm -rf $(BUILD) build/signoff/full build/signoff/early

FORCE:
