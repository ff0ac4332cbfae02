#!/usr/bin/env bash
# Flat simulation netlist at the short test size
set -euo pipefail
target=$1
out=$2
export TMPDIR=/tmp
mkdir -p "$out"
command -v yosys >/dev/null || { echo "netlist: yosys is not on PATH"; exit 1; }

pkg=rtl/pkg/me_pkg.sv
shell_src=$(echo rtl/shell/*.sv)
core_src=$(echo rtl/core/*.sv)
cells=flow/ecp5_blackboxes.sv
size="-G TOP_W=192 -G TOP_H=108"

# Pass the test size to the shell too, because the video input counts lines
# and samples.
if [ "$target" = shell ]; then
echo "netlist: shell at 192x108"
yosys -q -l "$out/shell.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes --top me_shell $size $cells $pkg $shell_src
  synth_ecp5 -nowidelut -top me_shell
  tee -q -o $out/shell_stat.txt stat
  write_json $out/shell.json"
exit 0
fi
variant=$target
[ -f "$out/shell.json" ] || { echo "netlist: $out/shell.json is missing, run the shell first"; exit 1; }

# Link the variant around the shell netlist as flow/synth.sh does. Merge the
# aliases left by flatten, because write_verilog would otherwise join an
# inout pin to its inner net by a one-way assign and cut the read path. The
# netlist is renamed so that a wrapper named me_top can hold the probes the
# testbench reads.
echo "netlist: variant $variant at 192x108"
yosys -q -l "$out/top_$variant.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes --keep-hierarchy --top me_top -G VARIANT=8'h0$variant $size $cells $pkg $shell_src $core_src rtl/top/me_top.sv
  hierarchy -top me_top
  blackbox me_shell*
  synth_ecp5 -nowidelut -top me_top -noflatten
  delete =A:blackbox
  read_json $out/shell.json
  chtype -set me_shell me_top/shell
  hierarchy -top me_top
  flatten
  opt_clean
  tee -q -o $out/stat_$variant.txt stat
  rename me_top me_top_netlist
  write_verilog -noattr $out/me_top_$variant.v"
echo "netlist: wrote $out/me_top_$variant.v"
