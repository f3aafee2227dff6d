#!/bin/sh
# Proves the assertions that patches add to the slice RTL, with the SRAMs cut at their pins.
# usage: tests/equiv/run_proof.sh NAME TOP TIMEOUT_S PATCH... (from the project's root)
# The proof is k-induction to DEPTH cycles (default 2).
set -eu

depth=${DEPTH:-2}

name=$1
top=$2
limit=$3
shift 3
root=$(pwd)
work=$root/build/equiv/$name

rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
for patch in "$@"; do
  patch -s -p1 -d "$work" < "$root/$patch"
done

# The SRAM wrapper holds the macro and its clock gate. Cut there, its read data becomes a free
# input and the rest is plain flops.
cat > "$work/sram_box.v" <<'EOF'
(* blackbox *)
module wce_sram_256x64 (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);
endmodule
EOF

sources=""
for file in wce_pkg wce_logst wce_asm wce_cidx wce_smeta wce_ingr wce_mwalk wce_rdp wce_csr wce_slice; do
  sources="$sources rtl/$file.sv"
done

# Every flop starts at zero, and every input, reset included, is free from then on.
cat > "$work/prep.ys" <<EOF
read_verilog -sv -lib sram_box.v
read_slang --top $top $sources
hierarchy -top $top
proc
flatten
expose -evert t:wce_sram_256x64
memory_map
opt_clean
setundef -undriven -zero
setundef -zero -init
select -assert-min 1 t:\$check t:\$assert
write_rtlil slice.il
EOF

cat > "$work/proof.sby" <<EOF
[options]
mode prove
timeout $limit
depth $depth

[engines]
smtbmc yices

[script]
read_rtlil slice.il
prep -top $top

[files]
slice.il
EOF

cd "$work"
yosys -q -l prep.log prep.ys > /dev/null
sby -f proof.sby > sby.log 2>&1 || true
grep -E "summary|engine_0.*(Status|status)|DONE" sby.log | tail -4
if grep -q "DONE (PASS" sby.log; then
  echo "PROOF PASS $name"
else
  echo "PROOF FAIL $name (see $work/sby.log)"
  exit 1
fi
