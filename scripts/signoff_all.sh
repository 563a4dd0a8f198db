#!/usr/bin/env bash
# Whole sign-off of both levels, then the project's own checks on the final
# netlists. Every step runs; the exit status is non-zero if any step failed.
# With arguments it runs only the parts named (lane, top, own) and leaves
# each part's failed steps in build/signoff_all/PART.status, so that the
# parts can run beside each other; "summary" reads the levels' verdicts from
# their sign-off logs and the own checks from their status file, and fails
# if any failed or any part left no status.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-4}
# SIGNOFF_ARGS=--release adds a run under the release bars, under which a
# pending item fails too. signoff compares a release run's figures with the
# record and will not write the record in the same run, so the recorded run
# comes first and the release run follows with its own folder.
read -r -a extra <<< "${SIGNOFF_ARGS:-}"
release=0
for arg in ${extra[@]+"${extra[@]}"}; do
  [ "$arg" = --release ] && release=1
done

level_signoff() {
  local level=$1
  if [ $release -eq 1 ]; then
    verdict "${level}_record" signoff run "signoff/$level.toml" -j "$jobs" --record
    verdict "$level" signoff run "signoff/$level.toml" -j "$jobs" ${extra[@]+"${extra[@]}"} \
      --out "build/signoff/${level}_release"
  else
    verdict "$level" signoff run "signoff/$level.toml" -j "$jobs" --record ${extra[@]+"${extra[@]}"}
  fi
}
log=build/signoff_all
mkdir -p "$log"
failed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "== $name: pass"
  else
    echo "== $name: FAIL (log in $log/$name.log)"
    failed+=("$name")
  fi
  tail -n 3 "$log/$name.log"
}

# An OPEN verdict exits 0, so the verdict line is read as well: only PASS
# signs a level off.
# signoff's last line reads "SIGNOFF PASS NAME: ..."; only PASS signs off.
passed_line() {
  [[ "$1" =~ ^SIGNOFF\ PASS([[:space:]]|$) ]]
}

# The verdict of a level from its logs: the recorded run's and, where there
# was one, the release run's.
level_passed() {
  local level=$1 name line found=0
  for name in "${level}_record" "$level"; do
    [ -f "$log/$name.log" ] || continue
    fresh "$log/$name.log" || return 1
    found=1
    line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log/$name.log" | tail -n 1)
    echo "signoff_all: $name: ${line:-no verdict line}"
    passed_line "$line" || return 1
  done
  if [ $release -eq 1 ] && [ ! -f "$log/$level.log" ]; then
    echo "signoff_all: $level: no release run"
    return 1
  fi
  [ $found -eq 1 ]
}

verdict() {
  local name=$1
  shift
  step "$name" "$@"
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log/$name.log" | tail -n 1)
  echo "== $name: ${line:-no verdict line}"
  if ! passed_line "$line" && [[ " ${failed[*]} " != *" $name "* ]]; then
    failed+=("$name")
  fi
}

parts=("$@")
[ ${#parts[@]} -gt 0 ] || parts=(lane top own)

# "start" clears every verdict, status and log of an earlier run and stamps
# the start, and "summary" takes only what was written after that stamp.
stamp=$log/started
if [ "${parts[*]}" = start ]; then
  rm -rf "${log:?}"/* build/signoff/sdd_lane_release build/signoff/sdd_top_release
  git rev-parse HEAD > "$stamp" 2>/dev/null || date > "$stamp"
  echo "signoff_all: started at $(date -u '+%Y-%m-%d %H:%M:%S') on $(cat "$stamp")"
  exit 0
fi

# A file that the summary reads must come from this run.
fresh() {
  if [ ! -f "$stamp" ]; then
    echo "signoff_all: no start stamp, so no verdict can be trusted"
    return 1
  fi
  if [ ! -f "$1" ] || [ ! "$1" -nt "$stamp" ]; then
    echo "signoff_all: $1 is missing or older than the start of this run"
    return 1
  fi
}

if [ "${parts[*]}" = summary ]; then
  status=0
  # The levels from their sign-off logs, the own checks from their status
  level_passed sdd_lane || status=1
  level_passed sdd_top || status=1
  for part in lane top own; do
    if [ ! -f "$log/$part.status" ]; then
      echo "signoff_all: part $part left no status"
      status=1
    elif ! fresh "$log/$part.status"; then
      status=1
    elif [ "$part" != own ]; then
      echo "signoff_all: part $part ran to its end"
    elif [ -s "$log/$part.status" ]; then
      echo "signoff_all: part $part failed: $(cat "$log/$part.status")"
      status=1
    else
      echo "signoff_all: part $part passed"
    fi
  done
  exit $status
fi

for part in "${parts[@]}"; do
  rm -f "$log/$part.status"
done

run_part() {
  local part=$1
  local before=${#failed[@]}
  case $part in
    lane) level_signoff sdd_lane ;;
    top) level_signoff sdd_top ;;
    own) own_checks ;;
    *) echo "signoff_all: unknown part $part"; failed+=("$part") ;;
  esac
  printf '%s\n' "${failed[@]:$before}" | sed '/^$/d' > "$log/$part.status"
}

# OWN CHECKS ON THE FINAL NETLISTS
own_checks() {
top=build/sdd_top/final.v
lane=build/sdd_lane/final.v
step targets openroad -no_init -no_splash -exit scripts/check_targets.tcl
step flat_timing env TOP_NETLIST=$top LANE_NETLIST=$lane \
  TOP_SPEF=build/sdd_top/final_{corner}.spef LANE_SPEF=build/sdd_lane/final_{corner}.spef \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl
step lane_scan_inputs env LANE_NETLIST=$lane sta -no_init -no_splash -exit scripts/check_lane_scan_inputs.tcl
step scan scripts/check_scan.sh "$top" "$lane"
step bist scripts/check_bist.sh "$top" "$lane"
step tap scripts/check_tap.sh "$top" "$lane"
step x_check scripts/check_x.sh "$top" "$lane"

# The BIST check must fail on a planted fault and name exactly the faulty macro.
planted_fault() {
  local status=0
  scripts/check_bist.sh "$top" "$lane" tests/cases/bist_fault/lane2_model1.txt || status=$?
  [ "$status" -ne 0 ] && grep -q "^BIST PLANTED FAULT FOUND ONLY IN lane 2 model1" build/gate/bist_fault/run.log
}
step bist_planted_fault planted_fault

# Antenna rules with a diode counted only from the layer that joins it, on
# the top's GDS, which holds the four lanes
step antenna scripts/check_antenna.sh build/sdd_top/final.gds sdd_top top 4

# The abstract's pin figures under a 4 mm chip stub at a few pins; every
# stub must fail on a copy of the abstract without its diffusion areas.
abstract_check=(openroad -threads 2 -no_init -no_splash -exit scripts/check_abstract_antenna.tcl)
step abstract_antenna "${abstract_check[@]}"
abstract_antenna_without_diodes() {
  local output status=0
  output=$(ANTENNA_MODE=nodiode "${abstract_check[@]}" 2>&1) || status=$?
  echo "$output"
  [ "$status" -ne 0 ] && grep -q '^ABSTRACT ANTENNA CHECK FAIL nodiode: \([0-9][0-9]*\) of \1 nets' <<< "$output"
}
step abstract_antenna_nodiode abstract_antenna_without_diodes
}

for part in "${parts[@]}"; do
  run_part "$part"
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every step passed"
