#!/usr/bin/env bash
# words: level, netlist, stages folder of its synthesis, run folder, threads, then the RTL files;
# SCAN_OUT names the scan output port and BOXES the modules that stay black boxes
set -euo pipefail
level=$1
netlist=$2
stages=$3
run=$4
threads=$5
shift 5
: "${SCAN_OUT:?}"

# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with every input one folder below.
mkdir -p "$run"
run=$(readlink -f "$run")
rm -rf "$run/in" "$run/job.yaml" "$run/eqcheck.log" "$run/eqcheck.out" "$run/report.json"
mkdir -p "$run/in"
cp "$netlist" "$run/in/net.v"
cp -r "$stages" "$run/in/stages"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sed -e "s|@KIT@|$kit|g" -e "s|@THREADS@|$threads|" "tools/equiv/$level.yaml" > "$run/job.yaml"

# reference from the RTL, with the job's libraries and without the scan outputs
libraries=()
for library in $(sed -n "s/^liberty_files: \[\(.*\)\]$/\1/p" "$run/job.yaml" | tr -d "',"); do
  libraries+=(--lib "$library")
done
boxes=()
for box in ${BOXES:-}; do
  boxes+=(--blackbox "$box")
done
if ! gatesyn ref --top "$level" "${libraries[@]}" "${boxes[@]}" --remove-port "$SCAN_OUT" \
  --threads "$threads" --findings "$run/in/findings.txt" -o "$run/in/ref.v" "$@" > "$run/ref.log" 2>&1; then
  cat "$run/ref.log"
  exit 1
fi

cd "$run"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E '\] (Verdict|diagnosis)' eqcheck.out | sed 's/^.*\] //' || tail -n 5 eqcheck.out
echo "equivalence of $level: exit $status after $(( $(date +%s) - start )) s"
exit $status
