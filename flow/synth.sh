#!/usr/bin/env bash
# Synthesis of the shell and one variant
set -euo pipefail
target=$1
out=$2
export TMPDIR=/tmp
mkdir -p "$out"

pkg=rtl/pkg/me_pkg.sv
shell_src=$(echo rtl/shell/*.sv)
core_src=$(echo rtl/core/*.sv)
cells=flow/ecp5_blackboxes.sv

# shell alone, so its cell names never depend on the variant
if [ "$target" = shell ]; then
echo "synth: shell"
yosys -q -l "$out/shell.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes --top me_shell $cells $pkg $shell_src
  synth_ecp5 -nowidelut -top me_shell
  tee -q -o $out/shell_stat.txt stat
  write_json $out/shell.json"
exit 0
fi
variant=$target

# core and top with the shell as a black box, then the shell netlist linked in
echo "synth: variant $variant"
yosys -q -l "$out/top_$variant.log" -p "
  read_slang -D SYNTHESIS --empty-blackboxes --keep-hierarchy --top me_top -G VARIANT=8'h0$variant $cells $pkg $shell_src $core_src rtl/top/me_top.sv
  hierarchy -top me_top
  blackbox me_shell*
  synth_ecp5 -nowidelut -top me_top -noflatten
  tee -q -o $out/units_$variant.txt stat
  delete =A:blackbox
  read_json $out/shell.json
  chtype -set me_shell me_top/shell
  hierarchy -top me_top
  flatten
  tee -q -o $out/stat_$variant.txt stat
  write_json $out/me_top_$variant.json"
# an undriven wire is a design fault here, never a warning to live with
if grep -q "is used but has no driver" "$out/top_$variant.log"; then
  grep "is used but has no driver" "$out/top_$variant.log" | head -5
  echo "synth: undriven wires in variant $variant"
  exit 1
fi
echo "synth: wrote $out/me_top_$variant.json"
