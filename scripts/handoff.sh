#!/usr/bin/env bash
# Hand-off views of one level from one of its checkpoints
# GDS names the layout to hand off when it is not the checkpoint's own (the
# top keeps its database and takes the partition's hot-spot ECO in its
# GDS), and RUN the sign-off run of that layout (default: the level's name).
set -uo pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 2 || $# -gt 4 ]]; then
  echo "usage: $0 LEVEL CHECKPOINT [GDS [RUN]]"
  exit 2
fi
level=$1
checkpoint=$2
gds=${3:-$checkpoint}
run=${4:-$level}
build=${BUILD:-build}
threads=${THREADS:-4}
signoff_runs=${SIGNOFF_RUNS:-$build/signoff}
source_dir=$build/$level
out=$build/handoff/$level
logs=$build/handoff/logs/$level
corners="slow typ fast"
modes="func mbist shift"

stop() {
  echo "FAIL $level: $*"
  exit 1
}

# Clocks of each level, and the ports that its views leave without an arc:
# the supplies; at the top test_mode, which its view holds low, the
# undecoded byte offsets of the AXI addresses, the constant responses and
# the reserved record bits. The partition's view is written with test_mode
# free, so that its reset bypass is in the view, and test_mode has arcs.
case $level in
  lde_vote)
    clocks="clk 8.47"
    async=""
    untimed="VDD VSS"
    ;;
  lde_top)
    clocks="clk 8.47 aclk 16.94 tck 50.0"
    async=tck
    untimed="VDD VSS test_mode axil_araddr[0] axil_araddr[1] axil_awaddr[0] axil_awaddr[1]
      axil_bresp[0] axil_bresp[1] axil_rresp[0] axil_rresp[1] line_data[13] line_data[14] line_data[15]"
    ;;
  *) stop "unknown level" ;;
esac
# A hand-off names the commit that built it, so the tracked files must be
# that commit's.
git rev-parse --short HEAD > /dev/null 2>&1 || stop "not in a git checkout"
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
  stop "the working tree has local changes; a hand-off comes from a clean commit"
fi
for file in "$source_dir/$checkpoint.odb" "$source_dir/$gds.gds"; do
  [[ -f $file ]] || stop "$file is missing"
done
if [[ $level == lde_top ]]; then
  for corner in $corners; do
    [[ -f $build/handoff/lde_vote/lde_vote_$corner.lib ]] || stop "the partition's $corner view is missing; hand off lde_vote first"
  done
fi
rm -rf "$out" "$logs"
mkdir -p "$out" "$logs"

session() {
  local name=$1
  shift
  env "$@" LEVEL=$level OUT=$source_dir CHECKPOINT=$checkpoint HANDOFF=$out THREADS=$threads \
    openroad -no_splash -exit flow/handoff.tcl > "$logs/$name.log" 2>&1 \
    || { tail -20 "$logs/$name.log"; stop "session $name failed, see $logs/$name.log"; }
}

# Netlist, LEF and parasitics
session layout STEP=layout

# Timing views, one corner a session
for corner in $corners; do
  session "view_$corner" STEP=view CORNER=$corner
done

# Constraints of every mode at every corner
for mode in $modes; do
  for corner in $corners; do
    session "sdc_${mode}_$corner" STEP=constraints MODE=$mode CORNER=$corner
  done
done

cp "$source_dir/$gds.gds" "$out/$level.gds" || stop "the GDS could not be copied"

# Views read back
for corner in $corners; do
  LIB=$out/${level}_$corner.lib CELL=$level CLOCKS="$clocks" ASYNC="$async" UNTIMED="$untimed" WORK=$logs/lib_$corner \
    sta -no_splash -exit scripts/check_view_lib.tcl > "$logs/check_lib_$corner.log" 2>&1 \
    || { tail -5 "$logs/check_lib_$corner.log"; stop "the $corner Liberty check failed, see $logs/check_lib_$corner.log"; }
  cmp -s "$logs/lib_slow/lib_ports.txt" "$logs/lib_$corner/lib_ports.txt" \
    || stop "the $corner Liberty has other ports than the slow one"
done
LEF=$out/$level.lef CELL=$level PORTS=$logs/lib_slow/lib_ports.txt WORK=$logs/lef \
  openroad -no_splash -exit scripts/check_view_lef.tcl > "$logs/check_lef.log" 2>&1 \
  || { tail -5 "$logs/check_lef.log"; stop "the LEF check failed, see $logs/check_lef.log"; }

# Constraints read back, with the slack that they give on the views
printf 'mode\tcorner\tsetup_ns\thold_ns\n' > "$logs/sdc_slack.tsv"
for mode in $modes; do
  for corner in $corners; do
    log=$logs/check_sdc_${mode}_$corner.log
    LEVEL=$level HANDOFF=$out MODE=$mode CORNER=$corner \
      sta -no_splash -exit scripts/check_view_sdc.tcl > "$log" 2>&1 \
      || { tail -5 "$log"; stop "the $mode SDC check at the $corner corner failed, see $log"; }
    printf '%s\t%s\t%s\t%s\n' "$mode" "$corner" "$(awk '/^worst slack max/ { print $4 }' "$log")" \
      "$(awk '/^worst slack min/ { print $4 }' "$log")" >> "$logs/sdc_slack.tsv"
  done
done

# Manifest
# The sign-off run is named when its report lists this very database.
database_sum=$(sha256sum "$source_dir/$checkpoint.odb" | cut -d' ' -f1)
commit=$(git rev-parse --short HEAD)
signoff="no sign-off run of this database"
report=$signoff_runs/$run/report.json
if [[ -f $report ]]; then
  verdict=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
if sys.argv[2] in report.get("inputs", {}).values():
    print(report["verdict"])' "$report" "$database_sum")
  [[ -n $verdict ]] && signoff="SIGNOFF $verdict in $report"
fi
{
  printf 'level\t%s\n' "$level"
  printf 'commit\t%s\n' "$commit"
  printf 'database\t%s\t%s\n' "$(readlink -f "$source_dir/$checkpoint.odb")" "$database_sum"
  printf 'gds\t%s\t%s\n' "$(readlink -f "$source_dir/$gds.gds")" "$(sha256sum "$source_dir/$gds.gds" | cut -d' ' -f1)"
  printf 'signoff\t%s\n' "$signoff"
  if [[ $level == lde_top ]]; then
    for corner in $corners; do
      printf 'partition view\t%s\t%s\n' "lde_vote_$corner.lib" "$(sha256sum "$build/handoff/lde_vote/lde_vote_$corner.lib" | cut -d' ' -f1)"
    done
  fi
  for file in "$out"/*; do
    [[ $(basename "$file") == manifest.tsv ]] && continue
    printf 'view\t%s\t%s\n' "$(basename "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
  grep -h '^clock_arrival func' "$logs"/sdc_func_*.log | sort -k4,4 -k3,3 \
    | awk '{ printf "clock arrival\t%s %s\t%s ns\n", $4, $3, $5 }'
} > "$out/manifest.tsv"
echo "$level handed off from $source_dir/$checkpoint.odb to $out"
