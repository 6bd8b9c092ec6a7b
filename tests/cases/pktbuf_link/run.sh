#!/bin/sh
# Link bound bench on pktbuf_small: seeds 1 to 20, then two planted link faults that it must catch
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${GRIDPATCH_TEST_BUILD:-$root/build/tests}/pktbuf_link
mkdir -p "$out"
cd "$root" || exit 1
files=$(python3 -c "import json; print(' '.join(json.load(open('blocks/pktbuf/design_small.json'))['files']))")

build() {
    dir=$1
    shift
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module link_bound_tb -o sim --Mdir "$dir" \
        "$@" blocks/pktbuf/tb/fakeram7_256x32.sv tests/cases/pktbuf_link/link_bound_tb.sv > "$dir.log" 2>&1 \
        || { tail -n 20 "$dir.log"; return 1; }
}

build "$out/obj" $files || exit 1
failed=0
for seed in $(seq 1 20); do
    "$out/obj/sim" +seed=$seed > "$out/seed$seed.log" 2>&1
    grep -q "^LINK PASS" "$out/seed$seed.log" || failed=$((failed + 1))
    grep "^periods\|^stop\|^bring-up\|^resets\|^FAIL\|^LINK" "$out/seed$seed.log"
done
echo "$((20 - failed)) passed, $failed failed"

# Planted faults, in a wrapper around the link state whose own source is only
# renamed. Once the link has been up, the deadlock keeps the core side counted
# in reset until the other side is up, so after any reset each side waits on
# the other. The late stop shows the core side its own reset six cycles late.
sed 's/^module pktbuf_link_reset (/module pktbuf_link_reset_base (/' blocks/pktbuf/rtl/pktbuf_link_reset.sv \
    > "$out/link_base.sv"
cat > "$out/link_fault.sv" <<'EOF'
module pktbuf_link_reset (
  input  logic clk_a,
  input  logic power_a_n,
  input  logic reset_a_n,
  input  logic clk_b,
  input  logic power_b_n,
  input  logic reset_b_n,
  output logic up_a,
  output logic live_a,
  output logic clear_a,
  output logic up_b,
  output logic live_b,
  output logic clear_b
);
  logic reset_seen_b_n;
`ifdef LINK_DEADLOCK
  logic been_up;
  always_ff @(posedge clk_b or negedge power_b_n)
    if (!power_b_n) been_up <= 1'b0;
    else if (up_b)  been_up <= 1'b1;
  assign reset_seen_b_n = reset_b_n && (up_a || !been_up);
`else
  logic [5:0] late_n;
  always_ff @(posedge clk_b or negedge power_b_n)
    if (!power_b_n) late_n <= '0;
    else            late_n <= {late_n[4:0], reset_b_n};
  assign reset_seen_b_n = late_n[5];
`endif
  pktbuf_link_reset_base base (
    .clk_a, .power_a_n, .reset_a_n, .clk_b, .power_b_n, .reset_b_n(reset_seen_b_n),
    .up_a, .live_a, .clear_a, .up_b, .live_b, .clear_b
  );
endmodule
EOF
fault_files=$(echo "$files" | sed "s#blocks/pktbuf/rtl/pktbuf_link_reset.sv#$out/link_base.sv $out/link_fault.sv#")
missed=0
if ! grep -q '^module pktbuf_link_reset_base (' "$out/link_base.sv" || [ "$fault_files" = "$files" ]; then
    echo "planted faults: the link state module could not be wrapped"
    missed=2
else
    for fault in LINK_DEADLOCK LINK_LATE_STOP; do
        if ! build "$out/$fault" -D$fault $fault_files; then
            echo "$fault: does not build"
            missed=$((missed + 1))
            continue
        fi
        for seed in 1 2 3; do
            "$out/$fault/sim" +seed=$seed > "$out/$fault.seed$seed.log" 2>&1
            if grep -q "^LINK FAIL" "$out/$fault.seed$seed.log"; then
                echo "$fault seed $seed caught: $(grep -m 1 '^FAIL' "$out/$fault.seed$seed.log")"
            else
                echo "$fault seed $seed not caught"
                missed=$((missed + 1))
            fi
        done
    done
fi
echo "planted faults: $missed runs not caught"
[ "$failed" -eq 0 ] && [ "$missed" -eq 0 ]
