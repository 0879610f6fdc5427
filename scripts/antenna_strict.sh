#!/usr/bin/env bash
# Antenna check of a GDS by the kit's KLayout antenna deck, made stricter
#
# The kit's deck flags a gate's metal only where no diode or driver lies on
# its net at all, so it passes a gate whose protection joins the net only on
# a higher metal layer. The copy made here counts each layer's metal into the
# cumulative ratio unless a diffusion of more than 0.16 um2 joins the gate
# through the layers up to that one, and judges every gate against the
# limit without a diode (200). The copy is written at run time from the kit;
# no part of the deck is kept here.
#
# usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
# writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb and OUTDIR/klayout.log
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR [THREADS]" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
threads=${4:-8}
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for path in "$gds" "$deck_dir/antenna.drc" "$deck_dir/sg13g2_tech_default.json"; do
  if [ ! -f "$path" ]; then
    echo "antenna check: $path is missing" >&2
    exit 1
  fi
done
command -v klayout >/dev/null || { echo "antenna check: klayout is not installed" >&2; exit 1; }

mkdir -p "$out"
# KLayout takes a relative path from the deck's folder: make them absolute
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"
# Each edit must take, or the copy would be the kit's own deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "antenna check: the kit's deck no longer takes the edit giving: $pattern" >&2
    rm -f "$out/strict.drc"
    exit 1
  fi
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/klayout_deck.log" \
  > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log" >&2; echo "antenna check: klayout failed" >&2; exit 1; }
if [ ! -s "$out/antenna.lyrdb" ]; then
  echo "antenna check: klayout wrote no report" >&2
  exit 1
fi
