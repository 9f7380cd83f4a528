#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_own_checks.sh : the project's own checks beside sign-off
# ----------------------------------------------------------------------------
set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
MODE="${1:-}"
VARIANT="${VARIANT:-base}"
RESULTS="${RESULTS:-$ROOT/build/flow/results/sky130hd/cgw/$VARIANT}"
LOGS="${LOGS:-$ROOT/build/flow/logs/sky130hd/cgw/$VARIANT}"
WORK="${WORK:-$ROOT/build/checks}"
PYTHON="${PYTHON:-python3}"
SPEF_MAX="${SPEF_MAX:-}"
SPEF_MIN="${SPEF_MIN:-}"
export CGW_ROOT="$ROOT"

cd "$ROOT"
mkdir -p "$WORK"
failures=()

# A failing rule stays open, not failed, while signoff/pending lists it as
# CHECK_RULE (a key without a colon) with its figure and reason.
pending_keys() {
    [ -f "$ROOT/signoff/pending" ] || return 0
    grep -vE '^\s*(#|$)' "$ROOT/signoff/pending" | awk '{print $1}' | grep -v ':' || true
}

run() {
    local name="$1"
    shift
    local log="$WORK/$name.out"
    echo "=== $name: $*"
    "$@" 2>&1 | tee "$log"
    if [ "${PIPESTATUS[0]}" -eq 0 ]; then
        echo "=== $name: PASS"
        return
    fi
    local rules
    rules="$(grep -E '^FAIL[[:space:]]+[A-Za-z0-9_]+' "$log" | awk '{print $2}' | sort -u)"
    local listed
    listed="$(pending_keys)"
    local open=1
    if [ -z "$rules" ]; then
        open=0
    fi
    # A session that did not run, or a figure that was not reported, is a
    # failure even where the rule is listed with a figure.
    if grep -qE 'session: exit|not reported|FAIL extraction' "$log"; then
        open=0
    fi
    for rule in $rules; do
        if ! grep -qx "${name}_${rule}" <<< "$listed"; then
            open=0
        fi
    done
    if [ $open -eq 1 ]; then
        echo "=== $name: OPEN (every failing rule is in signoff/pending: $(echo $rules))"
    else
        echo "=== $name: FAIL"
        failures+=("$name")
    fi
}

spef_arguments() {
    [ -n "$SPEF_MAX" ] && printf -- '--spef-max\n%s\n' "$SPEF_MAX"
    [ -n "$SPEF_MIN" ] && printf -- '--spef-min\n%s\n' "$SPEF_MIN"
}

# The synthesized netlist is 1_synth.v, or 1_2_yosys.v where the flow stops there
synth_netlist() {
    if [ -f "$RESULTS/1_synth.v" ]; then echo "$RESULTS/1_synth.v"; else echo "$RESULTS/1_2_yosys.v"; fi
}

# ----------------------------------------------------------------------------
# ci: floorplan and scan rules on the placed database, alive flag crossings
# ----------------------------------------------------------------------------

ci() {
    run check_floorplan "$PYTHON" scripts/check_floorplan.py --odb "${ODB:-$RESULTS/3_place.odb}" \
        --utilization-odb "${START_ODB:-$RESULTS/3_3_place_gp.odb}"
    run alive_sim "$PYTHON" scripts/alive_sim.py --work "$WORK/alive_sim"
}

# ----------------------------------------------------------------------------
# signoff: every own check on the final database
# ----------------------------------------------------------------------------

# The platform's dont-use cells, as the flow reads them from its config
dont_use_cells() {
    local cells
    cells="$(make --no-print-directory -s -C "${FLOW_HOME:?FLOW_HOME is not set}" \
        DESIGN_CONFIG="$ROOT/flow/config.mk" print-DONT_USE_CELLS 2>/dev/null | sed 's/^DONT_USE_CELLS: *//')"
    [ -n "$cells" ] || { echo "DONT_USE_CELLS could not be read from the flow" >&2; return 1; }
    echo "$cells"
}

signoff() {
    mapfile -t spef < <(spef_arguments)
    ci
    run dont_use_check env DONT_USE_ODB="$RESULTS/6_final.odb" DONT_USE_CELLS="$(dont_use_cells)" \
        openroad -exit -no_init -no_splash -threads 1 flow/dont_use_check.tcl
    run clock_report "$PYTHON" scripts/clock_report.py --odb "$RESULTS/6_final.odb" "${spef[@]}" \
        --scratch "$WORK/timing"
    run hold_report "$PYTHON" scripts/hold_report.py --odb "$RESULTS/6_final.odb" "${spef[@]}" \
        --logs "$LOGS" --scratch "$WORK/timing" --table "$WORK/hold_buffers.tsv"
    run scan_shift "$PYTHON" scripts/scan_shift.py --odb "$RESULTS/6_final.odb" \
        --netlist "$RESULTS/6_final.v" --work "$WORK/scan_shift"
    run reset_sim "$PYTHON" scripts/reset_sim.py --rtl-elaborated \
        --netlist "$(synth_netlist)" --netlist "$RESULTS/6_final.v" --work "$WORK/reset_sim"
}

# ----------------------------------------------------------------------------
# faults: each check on its bad input must fail, and for the planted reason
# ----------------------------------------------------------------------------

expect_failure() {
    local name="$1"
    local log="$2"
    shift 2
    local status=0
    for pattern in "$@"; do
        if ! grep -qE -- "$pattern" "$log"; then
            echo "    missing in $name output: $pattern"
            status=1
        fi
    done
    if [ $status -eq 0 ]; then
        echo "=== fault $name: failed as planted"
    else
        echo "=== fault $name: NOT CAUGHT"
        failures+=("fault_$name")
    fi
}

# A copy of the RTL with one file changed by a sed case, which must change it
patched_rtl() {
    local name="$1" file="$2" folder="$3"
    rm -rf "$folder"
    mkdir -p "$folder"
    cp rtl/*.sv "$folder/"
    sed -f "tests/cases/$name.sed" "rtl/$file" > "$folder/$file"
    if cmp -s "rtl/$file" "$folder/$file"; then
        echo "    tests/cases/$name.sed changed nothing in rtl/$file"
        return 1
    fi
}

make_case() {
    local script="$1" input="$2" output="$3"
    [ -f "$input" ] || { echo "    $input is missing"; return 1; }
    CASE_IN="$input" CASE_OUT="$output" openroad -exit -no_init -no_splash -threads 1 "$script" \
        > "$output.log" 2>&1 && grep -q "CASE WRITTEN" "$output.log"
}

faults() {
    local cases="$WORK/cases"
    local tree="$RESULTS/4_cts.odb"
    mkdir -p "$cases"

    # Before the tree is built, the timing cases start from placement
    if [ ! -f "$tree" ]; then
        tree="$RESULTS/3_place.odb"
        echo "=== $RESULTS/4_cts.odb is missing, so the clock and hold cases start from $tree"
    fi

    echo "=== fault check_floorplan"
    if make_case tests/cases/floorplan_faults.tcl "$RESULTS/3_place.odb" "$cases/floorplan_faults.odb"; then
        "$PYTHON" scripts/check_floorplan.py --odb "$cases/floorplan_faults.odb" --window 0 1 \
            --config tests/cases/config_met5.mk > "$cases/check_floorplan.out" 2>&1
        cat "$cases/check_floorplan.out"
        expect_failure check_floorplan "$cases/check_floorplan.out" \
            "^FAIL routing_layers .*MAX_ROUTING_LAYER met5" "^FAIL utilization" \
            "^FAIL macro_orientation .*directory_d0" "^FAIL macro_edge .*u_(in|out)_buf" "^FAIL macro_halo" \
            "^FAIL pin_sides .*srio_rx_valid east" "^FAIL pin_sides .*clk_core north" \
            "^FAIL clock_edge .*clk_core north" "^FAIL scan_chains .*chain 3 broken" \
            "^FAIL scan_lockups .*chain 5" "^FAIL scan_ends .*chain 7" "^CHECK_FLOORPLAN FAIL"
    else
        failures+=("fault_check_floorplan_case")
    fi

    echo "=== fault clock_report"
    if make_case tests/cases/clock_late_macro.tcl "$tree" "$cases/clock_late_macro.odb"; then
        "$PYTHON" scripts/clock_report.py --odb "$cases/clock_late_macro.odb" --scratch "$cases/timing" \
            > "$cases/clock_report.out" 2>&1
        cat "$cases/clock_report.out"
        expect_failure clock_report "$cases/clock_report.out" \
            "^FAIL func +ss_100C_1v60 .*clk_core .*g_way.{1,3}0.{1,3}\.u_sram/u_macro/clk0" "^CLOCK_REPORT FAIL"
    else
        failures+=("fault_clock_report_case")
    fi

    echo "=== fault hold_report"
    if make_case tests/cases/hold_orphan.tcl "$tree" "$cases/hold_orphan.odb"; then
        "$PYTHON" scripts/hold_report.py --odb "$cases/hold_orphan.odb" --scratch "$cases/timing" \
            > "$cases/hold_report.out" 2>&1
        cat "$cases/hold_report.out"
        expect_failure hold_report "$cases/hold_report.out" "^FAIL unclassified: .*hold900001" "^HOLD_REPORT FAIL"
    else
        failures+=("fault_hold_report_case")
    fi

    echo "=== fault scan_shift"
    if make_case tests/cases/scan_short_link.tcl "$RESULTS/3_place.odb" "$cases/scan_short_link.v"; then
        "$PYTHON" scripts/scan_shift.py --odb "$RESULTS/3_place.odb" --netlist "$cases/scan_short_link.v" \
            --work "$cases/scan_shift" > "$cases/scan_shift.out" 2>&1
        cat "$cases/scan_shift.out"
        expect_failure scan_shift "$cases/scan_shift.out" "SCAN_SHIFT CHAIN 2 .* FAIL" "^SCAN_SHIFT FAIL"
    else
        failures+=("fault_scan_shift_case")
    fi

    # A report that did not run fails, though its rules are pending by figure
    echo "=== fault runner"
    local caught
    caught="$(WORK="$cases"; failures=(); \
        run clock_report bash -c "cat tests/cases/clock_report_not_run.txt; exit 1" > "$cases/runner.out"; \
        echo "${#failures[@]}")"
    cat "$cases/runner.out"
    if [ "$caught" = "1" ] && grep -q "=== clock_report: FAIL" "$cases/runner.out"; then
        echo "=== fault runner: failed as planted"
    else
        echo "=== fault runner: NOT CAUGHT"
        failures+=("fault_runner")
    fi

    echo "=== fault dont_use_check"
    if make_case tests/cases/dont_use_probe.tcl "$RESULTS/3_place.odb" "$cases/dont_use_probe.odb"; then
        DONT_USE_ODB="$cases/dont_use_probe.odb" DONT_USE_CELLS="$(dont_use_cells)" \
            openroad -exit -no_init -no_splash -threads 1 flow/dont_use_check.tcl > "$cases/dont_use_check.out" 2>&1
        grep -v '^\[' "$cases/dont_use_check.out"
        expect_failure dont_use_check "$cases/dont_use_check.out" \
            "dont_use_check: 1 cells of DONT_USE_CELLS: .*sky130_fd_sc_hd__probec_p_8"
    else
        failures+=("fault_dont_use_check_case")
    fi

    echo "=== fault route_demand"
    "$PYTHON" scripts/route_demand.py tests/cases/route_guide_truncated.guide > "$cases/route_demand.out" 2>&1
    cat "$cases/route_demand.out"
    expect_failure route_demand "$cases/route_demand.out" "line 8: expected a guide box" "^ROUTE_DEMAND FAIL"

    echo "=== fault drt_watch"
    "$PYTHON" scripts/drt_watch.py tests/cases/drt_stalled.log --check > "$cases/drt_watch.out" 2>&1
    cat "$cases/drt_watch.out"
    expect_failure drt_watch "$cases/drt_watch.out" "iteration 3 did not lower the count"

    echo "=== fault reset_sim"
    "$PYTHON" scripts/reset_sim.py --netlist tests/cases/reset_x_netlist.v --work "$cases/reset_sim" \
        > "$cases/reset_sim.out" 2>&1
    cat "$cases/reset_sim.out"
    expect_failure reset_sim "$cases/reset_sim.out" "UNKNOWN apb_pready" "^RESET_SIM FAIL"

    echo "=== fault alive_sim"
    if patched_rtl alive_sync_wrong_clock cgw.sv "$cases/alive_sync_wrong_clock"; then
        "$PYTHON" scripts/alive_sim.py --rtl "$cases/alive_sync_wrong_clock" --work "$cases/alive_sim_clock" \
            > "$cases/alive_sim_clock.out" 2>&1
        cat "$cases/alive_sim_clock.out"
        expect_failure alive_sim_clock "$cases/alive_sim_clock.out" "^FAIL alive_edges " \
            "u_link_alive_sync\.q (rose|fell) at .* after a clk_core edge" "^ALIVE_SIM FAIL"
    else
        failures+=("fault_alive_sim_clock_case")
    fi
    if patched_rtl status_link_reset_lost cgw_core_regs.sv "$cases/status_link_reset_lost"; then
        "$PYTHON" scripts/alive_sim.py --rtl "$cases/status_link_reset_lost" --work "$cases/alive_sim_status" \
            > "$cases/alive_sim_status.out" 2>&1
        cat "$cases/alive_sim_status.out"
        expect_failure alive_sim_status "$cases/alive_sim_status.out" "^FAIL link_reset_status " \
            "STATUS reads 0+ after the link reset" "^ALIVE_SIM FAIL"
    else
        failures+=("fault_alive_sim_status_case")
    fi
    if patched_rtl apb_pready_unreset cgw_apb_regs.sv "$cases/apb_pready_unreset"; then
        "$PYTHON" scripts/alive_sim.py --rtl "$cases/apb_pready_unreset" --work "$cases/alive_sim_unknown" \
            > "$cases/alive_sim_unknown.out" 2>&1
        cat "$cases/alive_sim_unknown.out"
        expect_failure alive_sim_unknown "$cases/alive_sim_unknown.out" "^FAIL unknown_outputs " \
            "apb_pready unknown from" "^ALIVE_SIM FAIL"
    else
        failures+=("fault_alive_sim_unknown_case")
    fi

    echo "=== fault check_lef"
    "$PYTHON" scripts/check_lef.py tests/cases/abstract_faults.lef > "$cases/check_lef.out" 2>&1
    cat "$cases/check_lef.out"
    expect_failure check_lef "$cases/check_lef.out" "^FAIL pin_edges .*srio_rx_valid east, not west" \
        "^FAIL obstruction .*ace_arvalid under met3 OBS" "^FAIL obstruction .*met3 open" \
        "^FAIL supply_pins .*VDD on met4" "^CHECK_LEF FAIL"

    echo "=== fault check_gds"
    if "$PYTHON" tests/cases/gds_empty_sram.py "$cases/gds_empty_sram.gds" > "$cases/gds_empty_sram.log" 2>&1; then
        "$PYTHON" scripts/check_gds.py "$cases/gds_empty_sram.gds" > "$cases/check_gds.out" 2>&1
        cat "$cases/check_gds.out"
        expect_failure check_gds "$cases/check_gds.out" "^FAIL sram .*32x512_8: .*0 shapes" \
            "^FAIL sram .*32x256_8: .*is empty" "^CHECK_GDS FAIL"
    else
        failures+=("fault_check_gds_case")
    fi

    echo "=== fault check_timing_views"
    rm -rf "$cases/views"
    mkdir -p "$cases/views"
    cp tests/cases/timing_view_garbled.lib "$cases/views/cgw_func_ss_100C_1v60.lib"
    "$PYTHON" scripts/check_timing_views.py --views "$cases/views" --flat "$cases/views" \
        --netlist "$(synth_netlist)" --modes func --corners ss_100C_1v60 tt_025C_1v80 \
        --work "$cases/timing_views" > "$cases/check_timing_views.out" 2>&1
    cat "$cases/check_timing_views.out"
    expect_failure check_timing_views "$cases/check_timing_views.out" \
        "^FAIL func +ss_100C_1v60 +VIEW FAIL cannot read" "^FAIL func +tt_025C_1v80 .*is missing" \
        "^CHECK_TIMING_VIEWS FAIL"

    echo "=== fault scan_description"
    if make_case tests/cases/scan_broken_chain.tcl "$RESULTS/3_place.odb" "$cases/scan_broken_chain.odb"; then
        SCAN_ODB="$cases/scan_broken_chain.odb" SCAN_OUT="$cases/cgw_scan.txt" \
            openroad -exit -no_init -no_splash -threads 1 scripts/scan_description.tcl > "$cases/scan_description.out" 2>&1
        cat "$cases/scan_description.out"
        expect_failure scan_description "$cases/scan_description.out" "^FAIL chains .*chain 4 broken" \
            "^SCAN_DESCRIPTION FAIL"
    else
        failures+=("fault_scan_description_case")
    fi

    echo "=== fault handoff_manifest"
    rm -rf "$cases/handoff"
    mkdir -p "$cases/handoff"
    cp constraints/cgw_func.sdc "$cases/handoff/"
    "$PYTHON" scripts/handoff_manifest.py --dir "$cases/handoff" --variant none --database none \
        --parasitics none > "$cases/handoff_manifest.out" 2>&1
    cat "$cases/handoff_manifest.out"
    expect_failure handoff_manifest "$cases/handoff_manifest.out" "^cgw.gds +absent" "^absent: cgw.gds, cgw.lef" \
        "^HANDOFF_MANIFEST FAIL: 1 of 16 views"
}

case "$MODE" in
    ci)      ci ;;
    signoff) signoff ;;
    faults)  faults ;;
    *)
        echo "usage: $0 ci|signoff|faults"
        exit 2
        ;;
esac

if [ ${#failures[@]} -eq 0 ]; then
    echo "OWN_CHECKS $MODE PASS"
    exit 0
fi
echo "OWN_CHECKS $MODE FAIL: ${failures[*]}"
exit 1
