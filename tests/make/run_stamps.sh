#!/usr/bin/env bash
# =============================================================================
# run_stamps.sh : Stage stamps of the Makefile on a stand-in flow
# =============================================================================
set -uo pipefail

# A calling make passes its own build folder and settings on, and the
# stand-in stages must never write into a real build.
unset MAKEFLAGS MFLAGS MAKELEVEL FLOW_BUILD THREADS RTL_DIR VIEW_PARASITICS

repo=$(cd "$(dirname "$0")/../.." && pwd)
makefile=${STAMPS_MAKEFILE:-$repo/Makefile}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Stand-in for openroad
# It writes every database that the stage script and the flow scripts it
# sources save, and fails when the database it loads is missing.
fake=$scratch/openroad
cat > "$fake" <<'EOF'
#!/usr/bin/env bash
script=${!#}
name=$(basename "$script" .tcl)
sources="$script $(sed -n 's/^[[:space:]]*source \(flow\/[0-9a-z_]*\.tcl\).*/\1/p' "$script")"
for input in $(sed -n 's/^[[:space:]]*load_stage \([0-9a-z_]*\).*/\1/p' "$script"); do
    [ -f "$FLOW_BUILD/$input.odb" ] || { echo "openroad: $input.odb missing for $name"; exit 1; }
done
outputs=$(cat $sources | sed -n 's/^[[:space:]]*save_stage \([0-9a-z_]*\).*/\1/p' | sort -u)
[ -n "$outputs" ] || { echo "openroad: $script saves no stage"; exit 1; }
for output in $outputs; do
    echo "$name THREADS=$THREADS" > "$FLOW_BUILD/$output.odb"
done
echo "$name" >> "$FLOW_BUILD/../stages_run"
EOF
chmod +x "$fake"

# A checkout of the present tree, every file dated now
checkout() {
    mkdir -p "$1"
    (cd "$repo" && git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf -) | tar -xmf - -C "$1"
    cp "$makefile" "$1/Makefile"
}

# Stages that one make run starts, in order
stages() {
    local work=$1
    shift
    rm -f "$work/build/stages_run"
    if ! make -C "$work" --no-print-directory OPENROAD="$fake" THREADS=8 "$@" > "$work/build/make.log" 2>&1; then
        echo "FAILED" > "$work/build/stages_run"
        cat "$work/build/make.log" >&2
    fi
    [ -f "$work/build/stages_run" ] && xargs < "$work/build/stages_run"
}

expect() {
    local label=$1 want=$2 got=$3
    if [ "$want" = "$got" ]; then
        echo "PASS $label"
        passed=$((passed + 1))
    else
        echo "FAIL $label: expected '$want', got '$got'"
        failed=$((failed + 1))
    fi
}

route_stages="floorplan scan_replace pdn place cts hold hold_shift global_route detail_route"

# -----------------------------------------------------------------------------
# First build
# -----------------------------------------------------------------------------

first=$scratch/first
checkout "$first"
mkdir -p "$first/build/flow"
echo "module vdp; endmodule" > "$first/build/flow/1_synth.v"
make -C "$first" --no-print-directory THREADS=8 adopt-stamps > /dev/null 2>&1
expect "synthesis adopted" "0" "$?"
expect "first build runs every stage" "$route_stages" "$(stages "$first" route)"
expect "second run redoes nothing" "" "$(stages "$first" route)"

# -----------------------------------------------------------------------------
# Fresh checkout with the build restored
# -----------------------------------------------------------------------------

second=$scratch/second
checkout "$second"
cp -a "$first/build" "$second/build"
rm -f "$second/build/stages_run"
make -C "$second" --no-print-directory -q OPENROAD="$fake" THREADS=8 route > /dev/null 2>&1
expect "restored build is up to date for make -q" "0" "$?"
expect "restored build redoes nothing" "" "$(stages "$second" route)"

touch "$second/flow/floorplan.tcl" "$second/flow/setup.tcl"
expect "new dates alone redo nothing" "" "$(stages "$second" route)"

# -----------------------------------------------------------------------------
# Changes of content
# -----------------------------------------------------------------------------

echo "# changed" >> "$second/flow/place.tcl"
dry=$(make -C "$second" --no-print-directory -n OPENROAD="$fake" THREADS=8 route 2>&1 | grep -o 'flow/[a-z_]*\.tcl 2>&1' | sed 's|flow/||; s|\.tcl.*||' | xargs)
expect "make -n lists the changed stage and every later one" "place cts hold hold_shift global_route detail_route" "$dry"
expect "make -n runs no stage" "" "$(stages "$second" -n route | grep -v '^$' || true)"
expect "a changed script redoes its stage and every later one" \
    "place cts hold hold_shift global_route detail_route" "$(stages "$second" route)"

echo "# changed" >> "$second/constraints/shift.sdc"
expect "a changed constraint file redoes its readers" "hold_shift global_route detail_route" "$(stages "$second" route)"

expect "another THREADS redoes every physical stage" "$route_stages" "$(stages "$second" THREADS=4 route)"
expect "the recorded THREADS again redoes them too" "$route_stages" "$(stages "$second" route)"

make -C "$second" --no-print-directory -n THREADS=4 route > /dev/null 2>&1
expect "make -n at another THREADS leaves the build current" "" "$(stages "$second" route)"

cp "$second/flow/cts.tcl" "$scratch/cts.tcl"
echo "# trial" >> "$second/flow/cts.tcl"
make -C "$second" --no-print-directory -n THREADS=8 route > /dev/null 2>&1
cp "$scratch/cts.tcl" "$second/flow/cts.tcl"
expect "an edit seen by make -n and undone redoes nothing" "" "$(stages "$second" route)"

echo "// changed" >> "$second/rtl/vdp_sync2.sv"
make -C "$second" --no-print-directory -q THREADS=8 synth > /dev/null 2>&1
expect "a changed RTL file makes synthesis out of date" "1" "$?"
cp "$first/rtl/vdp_sync2.sv" "$second/rtl/vdp_sync2.sv"
make -C "$second" --no-print-directory -q THREADS=8 synth > /dev/null 2>&1
expect "the RTL restored makes synthesis current again" "0" "$?"

orfs=$scratch/orfs
mkdir -p "$orfs/scripts" "$orfs/platforms/ihp-sg13g2"
cp "$FLOW_HOME/Makefile" "$orfs/"
find "$FLOW_HOME/scripts" -maxdepth 1 -type f -exec cp {} "$orfs/scripts/" \;
cp "$FLOW_HOME"/platforms/ihp-sg13g2/{config.mk,cells_clkgate.v,cells_latch.v} "$orfs/platforms/ihp-sg13g2/"
make -C "$second" --no-print-directory -q THREADS=8 FLOW_HOME="$orfs" synth > /dev/null 2>&1
expect "synthesis is current with the same ORFS scripts elsewhere" "0" "$?"
echo "# changed" >> "$orfs/scripts/synth.tcl"
make -C "$second" --no-print-directory -q THREADS=8 FLOW_HOME="$orfs" synth > /dev/null 2>&1
expect "a changed ORFS synthesis script makes synthesis out of date" "1" "$?"

# -----------------------------------------------------------------------------
# Missing stamps and adoption
# -----------------------------------------------------------------------------

rm "$second/build/flow/stamps/6_hold.odb.hash" "$second/build/flow/stamps/6_hold.odb.built"
expect "a missing stamp redoes its stage and every later one" "hold hold_shift global_route detail_route" \
    "$(stages "$second" route)"

rm -r "$second/build/flow/stamps"
make -C "$second" --no-print-directory THREADS=8 adopt-stamps > /dev/null 2>&1
expect "a build without stamps is adopted" "0" "$?"
expect "an adopted build redoes nothing" "" "$(stages "$second" route)"

output=$(make -C "$second" --no-print-directory adopt-stamps 2>&1)
expect "adoption without THREADS is refused" "2 1" "$? $(grep -c 'give THREADS' <<< "$output")"

touch "$second/build/flow/5_place.odb"
output=$(make -C "$second" --no-print-directory THREADS=8 adopt-stamps 2>&1)
expect "adoption of an output older than its input is refused" "2 1" \
    "$? $(grep -c '5_place.odb is newer than 6_tree.odb' <<< "$output")"

rm -r "$second/build/flow/stamps" "$second/build/flow/4_pdn.odb"
output=$(make -C "$second" --no-print-directory THREADS=8 adopt-stamps 2>&1)
expect "adoption with a stage database missing is refused" "2 1" "$? $(grep -c 'input 4_pdn.odb is missing' <<< "$output")"
expect "a refused adoption writes no record" "" "$(ls "$second/build/flow/stamps" | grep '\.built$' | xargs)"

echo "stamps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
