#!/usr/bin/env bash
# STRICT ANTENNA CHECK ON A FINAL GDS
# The kit's antenna deck (SG13G2 Layout Rules, section 7.1) lets a gate take
# the diode limit (Ant.e, 20,000) when a diffusion is anywhere on its net,
# even one that only a higher metal joins, and the flow's own check cannot
# see inside a hardened lane's abstract. This check runs a copy of the kit's
# deck, made here at run time, in which a diffusion counts for a layer only
# when the net as etched up to that layer already joins it, so every gate is
# held to Ant.b (200) and Ant.d (20) layer by layer. It fails on any marker,
# on a copy whose edits did not apply, and on a run that leaves no report.
#
# Usage: scripts/check_antenna.sh GDS TOPCELL NAME [THREADS]
#        scripts/check_antenna.sh --self-test
set -euo pipefail
cd "$(dirname "$0")/.."

check=check_antenna
threads_default=4
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc

fail() {
  echo "$check: FAIL: $*"
  exit 1
}

command -v klayout > /dev/null || fail "klayout not found"
[ -f "$kit_deck" ] || fail "no kit deck at $kit_deck"

make_deck() {
  local out=$1
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
      -e 's/{ var =>/{ "d" => diode, var =>/' \
      -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" "$kit_deck" > "$out"
  # Each edit must have applied once, or the copy is not the strict deck.
  grep -q "put('has_diode', 0)" "$out" || fail "the diode flag edit did not apply"
  grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$out" || fail "the diode layer edit did not apply"
  grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out" || fail "the per-layer ratio edit did not apply"
  grep -q "script_dir = '$deck_dir'" "$out" || fail "the rule file path edit did not apply"
}

# run_deck GDS TOPCELL WORK THREADS: leaves WORK/counts.txt, one line per
# category with its marker count, and prints the total
run_deck() {
  local gds=$1 topcell=$2 work=$3 threads=$4
  [ -f "$gds" ] || fail "no layout at $gds"
  # The deck reads relative paths from the layout's folder.
  gds=$(realpath "$gds")
  work=$(realpath -m "$work")
  rm -rf "$work"
  mkdir -p "$work"
  make_deck "$work/strict.drc"
  if ! klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
      -rd report="$work/antenna.lyrdb" -rd log="$work/deck.log" -rd threads="$threads" \
      > "$work/run.log" 2>&1; then
    tail -n 20 "$work/run.log"
    fail "klayout stopped on $gds"
  fi
  [ -s "$work/antenna.lyrdb" ] || fail "no report from the deck on $gds"
  python3 - "$work/antenna.lyrdb" "$work/counts.txt" <<'PY'
import sys
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit("report has no categories or items section")
names = [c.findtext("name") for c in categories.findall("category")]
if not any(n and n.startswith("Ant.b_") for n in names):
    sys.exit("report names no Ant.b category: the deck did not run its rules")
counts = {n: 0 for n in names}
for item in items.findall("item"):
    name = (item.findtext("category") or "").strip("'")
    if name not in counts:
        sys.exit("marker in unknown category " + repr(name))
    counts[name] += 1
with open(sys.argv[2], "w") as out:
    for name in names:
        out.write("%s %d\n" % (name, counts[name]))
print(sum(counts.values()))
PY
}

if [ "${1:-}" = --self-test ]; then
  # The check must fail on both bad layouts and pass on the good one.
  work=build/antenna/self_test
  rm -rf "$work"
  mkdir -p "$work"
  ${PYTHON_EXE:-python3} tests/cases/antenna/make_layouts.py "$work/cases" || fail "cannot write the test layouts"
  status=0
  for kind in bad_no_diode bad_upper_diode good_diode; do
    total=$(run_deck "$work/cases/$kind.gds" antenna_case "$work/$kind" 1) || fail "deck did not run on $kind"
    echo "$check: $kind: $total markers ($(grep -v ' 0$' "$work/$kind/counts.txt" | tr '\n' ' '))"
    case $kind in
      bad_*) [ "$total" -gt 0 ] || { echo "$check: $kind passed but must fail"; status=1; } ;;
      good_*) [ "$total" -eq 0 ] || { echo "$check: $kind failed but must pass"; status=1; } ;;
    esac
  done
  [ $status -eq 0 ] || fail "self-test"
  echo "$check: self-test pass"
  exit 0
fi

[ $# -ge 3 ] || fail "usage: $0 GDS TOPCELL NAME [THREADS]"
gds=$1 topcell=$2 name=$3 threads=${4:-$threads_default}
work=build/antenna/$name
start=$(date +%s)
total=$(run_deck "$gds" "$topcell" "$work" "$threads") || fail "deck did not run on $gds"
echo "$check: $gds ($topcell), commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), $(( $(date +%s) - start )) s"
grep -v ' 0$' "$work/counts.txt" | sed "s/^/$check: /" || true
if [ "$total" -gt 0 ]; then
  echo "ANTENNA CHECK FAIL $name: $total markers (report $work/antenna.lyrdb)"
  exit 1
fi
echo "ANTENNA CHECK PASS $name: 0 markers"
