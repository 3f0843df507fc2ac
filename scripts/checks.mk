# The project's own checks, beside the sign-off command

CHECKS_WORK ?= $(BUILD)/checks
CHECK_EXE ?= openroad
SCAN_NETLIST ?= $(PLACED_NETLIST)
VT_DESIGN ?= $(PLACED_NETLIST)
UTILIZATION_DEF ?= $(PLACED_DEF)
ROUTED_DEF ?= $(FINAL_DEF)
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SUPPLY_VOLTS ?= 0.7
ABSTRACT_GDS ?= $(BUILD)/views/$(TOP).gds
ABSTRACT_LEF ?= $(BUILD)/views/lef/$(TOP).lef
PYTHON_EXE ?= python3

.PHONY: checks checks-bad scan-flush scan-flush-bad check-vt-mix check-vt-mix-bad \
        check-utilization check-utilization-bad check-m7-reservation check-m7-reservation-bad \
        check-macro-power check-macro-power-bad ir-maps ir-maps-bad check-abstract check-abstract-bad \
        check-pins check-pins-bad check-spares check-spares-placed check-spares-bad

checks: scan-flush check-vt-mix check-utilization check-m7-reservation check-macro-power ir-maps check-spares

checks-bad: scan-flush-bad check-vt-mix-bad check-utilization-bad check-m7-reservation-bad \
            check-macro-power-bad ir-maps-bad check-m7-abstract-bad check-bump-offset-bad \
            check-two-copies-bad check-two-copies-flat-bad power-table-bad power-saif-bad check-model-margin-bad check-spares-bad

# Scan shift through every chain
scan-flush:
	tools/sim/scan_flush.sh $(SCAN_NETLIST) $(CHECKS_WORK)/scan_flush

# Chain 7 is cut at its 400th flop, and the flush runs with the uncut lengths.
scan-flush-bad:
	mkdir -p $(CHECKS_WORK)/scan_flush_bad
	python3 scripts/cut_scan_chain.py $(SCAN_NETLIST) $(CHECKS_WORK)/scan_flush_bad/cut.v \
	  --chain 7 --position 400 --chains-out $(CHECKS_WORK)/scan_flush_bad/chains.txt
	tools/sim/scan_flush.sh $(CHECKS_WORK)/scan_flush_bad/cut.v $(CHECKS_WORK)/scan_flush_bad/run \
	  $(CHECKS_WORK)/scan_flush_bad/chains.txt > $(CHECKS_WORK)/scan_flush_bad.log 2>&1; test $$? -eq 1
	grep -q "^chain 7: .*, 128 wrong" $(CHECKS_WORK)/scan_flush_bad.log
	! grep -q "^chain [0-68-9][0-9]*: .*, [1-9][0-9]* wrong" $(CHECKS_WORK)/scan_flush_bad.log

# SLVT share
check-vt-mix:
	python3 scripts/check_vt_mix.py $(VT_DESIGN)

check-vt-mix-bad:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/check_vt_mix.py tests/cases/vt_mix_slvt/netlist.v > $(CHECKS_WORK)/vt_mix_bad.log 2>&1; test $$? -eq 1
	grep -q "FAIL: SLVT 60.0%" $(CHECKS_WORK)/vt_mix_bad.log

# Utilization
CHECK_UTILIZATION = LAYOUT_CONFIG=flow/config.mk $(CHECK_EXE) -exit -no_init scripts/check_utilization.tcl

check-utilization:
	DEF=$(UTILIZATION_DEF) $(CHECK_UTILIZATION)

check-utilization-bad:
	mkdir -p $(CHECKS_WORK)
	DEF=tests/cases/utilization_over/placed.def $(CHECK_UTILIZATION) > $(CHECKS_WORK)/utilization_bad.log 2>&1; test $$? -eq 1
	grep -q "utilization: FAIL: 59.3%" $(CHECKS_WORK)/utilization_bad.log

# M7 reservation on the routed layout
check-m7-reservation:
	python3 scripts/check_m7_reservation.py $(ROUTED_DEF)

check-m7-reservation-bad:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/check_m7_reservation.py tests/cases/m7_reserved_track/routed.def > $(CHECKS_WORK)/m7_bad.log 2>&1; test $$? -eq 1
	grep -q "signal net reserved_track_net: .* on the reserved track at 1.104 um" $(CHECKS_WORK)/m7_bad.log
	! grep -q "block_track_net\|supply net" $(CHECKS_WORK)/m7_bad.log

# SRAM power in the sign-off power table
check-macro-power:
	python3 scripts/check_macro_power.py $(SIGNOFF_OUT)/power/instances.tsv --config $(SIGNOFF_CONFIG)

check-macro-power-bad:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/check_macro_power.py tests/cases/macro_power_short/instances.tsv \
	  --config tests/cases/macro_power_short/power.toml > $(CHECKS_WORK)/macro_power_bad.log 2>&1; test $$? -eq 1
	test "$$(grep -c '^FAIL u_tag_pipe' $(CHECKS_WORK)/macro_power_bad.log)" -eq 2
	! grep -q "^FAIL u_data_bank" $(CHECKS_WORK)/macro_power_bad.log

# IR drop maps, one a rail
ir-maps:
	mkdir -p $(CHECKS_WORK)/ir
	for net in VDD VSS; do \
	  python3 scripts/render_ir_map.py $(SIGNOFF_OUT)/ir/$$net.voltage.csv $(CHECKS_WORK)/ir/$$net.png \
	    --net $$net --supply $(SUPPLY_VOLTS) || exit 1; \
	done

ir-maps-bad:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/render_ir_map.py tests/cases/ir_map_truncated/VDD.voltage.csv $(CHECKS_WORK)/ir_bad.png \
	  > $(CHECKS_WORK)/ir_maps_bad.log 2>&1; test $$? -eq 1
	grep -q "line 4 is incomplete" $(CHECKS_WORK)/ir_maps_bad.log
	test ! -e $(CHECKS_WORK)/ir_bad.png

# Spare cells
# The check reads the layout settings of both grades from flow/config.mk. SPARES_USED can name a file of the
# spares that an ECO took, one instance a line.
SPARES_DEF ?= $(ROUTED_DEF)
SPARES_USED ?=
CHECK_SPARES = LAYOUT_CONFIG=flow/config.mk SPARES_USED=$(SPARES_USED) $(CHECK_EXE) -exit -no_init scripts/check_spares.tcl
SPARES_BAD := $(CHECKS_WORK)/spares_bad

check-spares:
	mkdir -p $(CHECKS_WORK)
	SPARES_DEF=$(SPARES_DEF) SPARES_TABLE=$(CHECKS_WORK)/spares.tsv $(CHECK_SPARES) | tee $(CHECKS_WORK)/spares.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Before the clock tree the spare flops' CLK is on the core_clk port's own net.
check-spares-placed:
	mkdir -p $(CHECKS_WORK)
	SPARES_DEF=$(PLACED_DEF) SPARES_TABLE=$(CHECKS_WORK)/spares_placed.tsv $(CHECK_SPARES) | tee $(CHECKS_WORK)/spares_placed.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The placed layout with a spare NAND2 resized, a spare inverter driving a spare buffer's input, and the cluster
# removed that alone serves the most control registers. The damage script writes the reach failure it expects.
check-spares-bad:
	mkdir -p $(SPARES_BAD)
	DEF=$(PLACED_DEF) DAMAGED_DEF=$(SPARES_BAD)/damaged.def DAMAGE_NOTE=$(SPARES_BAD)/reach.txt LAYOUT_CONFIG=flow/config.mk \
	  $(CHECK_EXE) -exit -no_init tests/cases/spare_damage/damage.tcl > $(SPARES_BAD)/damage.log 2>&1 \
	  || { tail -3 $(SPARES_BAD)/damage.log; exit 1; }
	SPARES_DEF=$(SPARES_BAD)/damaged.def SPARES_TABLE=$(SPARES_BAD)/spares.tsv $(CHECK_SPARES) \
	  > $(SPARES_BAD)/check.log 2>&1; test $$? -eq 1
	grep -qx "FAIL: spare_00_nand2_0 is NAND2x1_ASAP7_75t_L, not NAND2x2_ASAP7_75t_L (taken by a repair)" $(SPARES_BAD)/check.log
	grep -qx "FAIL: spare_01_inv_0/Y drives net spare_01_damage" $(SPARES_BAD)/check.log
	grep -qx "FAIL: spare_01_buf_0/A lost its tie: on net spare_01_damage, not spare_01_low" $(SPARES_BAD)/check.log
	grep -qxFf $(SPARES_BAD)/reach.txt $(SPARES_BAD)/check.log

# Abstract against the GDS
# Both read the hand-off views, which CI does not build, so they run with the project checks only.
CHECK_ABSTRACT = $(PYTHON_EXE) scripts/check_abstract.py
ABSTRACT_BAD := $(CHECKS_WORK)/abstract_bad

check-abstract:
	$(CHECK_ABSTRACT) $(ABSTRACT_GDS) $(ABSTRACT_LEF)

# One M7 signal wire of the GDS moves a pitch east, onto a reserved track between two obstruction stripes.
check-abstract-bad:
	mkdir -p $(ABSTRACT_BAD)
	$(PYTHON_EXE) tests/cases/abstract_m7_track/move_shape.py $(ABSTRACT_GDS) $(ABSTRACT_BAD)/moved.gds > $(ABSTRACT_BAD)/moved.txt
	$(CHECK_ABSTRACT) $(ABSTRACT_BAD)/moved.gds $(ABSTRACT_LEF) > $(ABSTRACT_BAD)/check.log 2>&1; test $$? -eq 1
	grep -qF "FAIL: M7 shape $$(cat $(ABSTRACT_BAD)/moved.txt) lies outside every obstruction and pin" $(ABSTRACT_BAD)/check.log
	grep -q "^FAIL: M7: 1 shape outside every obstruction and pin$$" $(ABSTRACT_BAD)/check.log

# Pins of both grades
# flow/pins_1200.tsv holds the 1.1 GHz grade's pin shapes as released, and the 1.2 GHz grade's layout places
# its pins from it. Each grade's abstract must match it shape for shape.
PIN_TABLE := flow/pins_1200.tsv

check-pins:
	python3 scripts/pin_table.py check $(ABSTRACT_LEF) $(PIN_TABLE)

# The check must reject an abstract with one pin moved a track along the west edge.
check-pins-bad:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/pin_table.py check tests/cases/pin_moved/abstract.lef tests/cases/pin_moved/pins.tsv \
	  > $(CHECKS_WORK)/pins_bad.log 2>&1; test $$? -eq 1
	grep -qx "FAIL: pin core0_req_addr\[5\] is at M6 0.000 86.208 0.069 86.240, not M6 0.000 86.016 0.069 86.048" $(CHECKS_WORK)/pins_bad.log
	grep -qx "pin check: FAIL, 1 of 3 pins differ" $(CHECKS_WORK)/pins_bad.log

# Worst setup slack by port group, clock-gate enable group and register stage
# On the global-routed database by default; SLACK_ODB and SLACK_SPEF name another stage and its parasitics.
SLACK_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
SLACK_OUT ?= $(BUILD)/slack_groups/$(basename $(notdir $(SLACK_ODB))).log

.PHONY: slack-groups
slack-groups:
	mkdir -p $(dir $(SLACK_OUT))
	SLACK_ODB=$(SLACK_ODB) SLACK_SDC=$(FUNC_SDC) $(if $(SLACK_SPEF),SLACK_SPEF=$(SLACK_SPEF)) \
	  $(PNR_CMD) scripts/slack_groups.tcl > $(SLACK_OUT) 2>&1 || { tail -5 $(SLACK_OUT); exit 1; }
	grep "^group" $(SLACK_OUT)

# Hang cases with a deeper request queue
# The RTL is built with 12 entries a queue. With seed 6 the stream of misses of hang_c fills every queue and the
# miss table within 2,000 cycles, and hang_a and hang_b run at this depth too. The target fails when any run
# fails or the bench cannot run.
BENCH_DEPTH_DIR ?= $(BUILD)/bench-depth12
BENCH_DEPTH_RUNS := +test=hang_c +seed=6; +test=hang_a; +test=hang_b +seed=2

.PHONY: bench-depth12
bench-depth12:
	BENCH_QUEUE_DEPTH=12 BENCH_PLUSARGS="$(BENCH_DEPTH_RUNS)" $(BENCH_SCRIPT) rtl $(BENCH_DEPTH_DIR)
