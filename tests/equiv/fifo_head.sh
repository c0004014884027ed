#!/bin/bash
# ============================================================================
# fifo_head.sh - proof of the port FIFO head change
# ============================================================================
# Proves rtl/top/rbu_fifo.sv register by register against its RTL before
# the head change (rbu_fifo_ref.sv), at the sizes it is built at, and
# checks that the proof fails on a copy whose head enable is cut to
# in_valid alone.
# usage: fifo_head.sh OUT
set -u
out=$1
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl/top/rbu_fifo.sv
mkdir -p "$out"

# One proof: reference against a candidate at ENTRIES, WIDTH, FLAGS
prove() {
  local name=$1 candidate=$2 entries=$3 width=$4 flags=$5
  cat > "$out/$name.ys" <<EOY
read_slang -D SYNTHESIS --ignore-assertions --top rbu_fifo_ref --top rbu_fifo -G ENTRIES=$entries -G WIDTH=$width -G FLAGS=$flags $here/rbu_fifo_ref.sv $candidate
proc
memory
opt_clean
equiv_make rbu_fifo_ref rbu_fifo equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOY
  timeout 600 yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1
}

# Sizes: the port FIFOs, the close queue, and a small one
failed=0
for size in "6 258 2" "3 27 0" "6 6 2"; do
  set -- $size
  if prove "fifo_${1}_${2}_${3}" "$rtl" "$@" \
     && grep -q "Equivalence successfully proven" "$out/fifo_${1}_${2}_${3}.log"; then
    echo "pass rbu_fifo equals its reference at ENTRIES=$1 WIDTH=$2 FLAGS=$3"
  else
    echo "FAIL rbu_fifo at ENTRIES=$1 WIDTH=$2 FLAGS=$3 (see $out/fifo_${1}_${2}_${3}.log)"
    failed=1
  fi
done

# Control: the proof must fail with the head's enable cut to in_valid
sed 's/assign head_enable = ~store_empty | in_valid;/assign head_enable = in_valid;/' "$rtl" > "$out/control.sv"
if cmp -s "$rtl" "$out/control.sv"; then
  echo "FAIL control: the head enable line was not found in $rtl"
  failed=1
elif prove control "$out/control.sv" 6 6 2; then
  echo "FAIL control: the proof passed with the head enable cut to in_valid"
  failed=1
else
  echo "pass control: the proof fails with the head enable cut to in_valid"
fi
exit $failed
