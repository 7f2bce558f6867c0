#!/usr/bin/env bash
# Repair-stage reproducibility run

set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: scripts/mirror_repro.sh FOLDER TAG THREADS cts|CHECKPOINT"
  exit 2
fi
folder=$1
tag=$2
threads=$3
from=$4

# Run the whole stage from FOLDER/5_1_cts.odb, or only its legalization from a probe checkpoint
echo "== $tag: $threads threads from $from"
BUILD_DIR=$folder REPRO_DIR=$folder REPRO_TAG=$tag REPRO_FROM=$from \
  openroad -threads "$threads" -exit -no_init scripts/mirror_repro.tcl > "$folder/$tag.log" 2>&1

# Summarize the mirroring and the hashes
mirrored=$(sed -n 's/.*DPL-0020\] Mirrored \([0-9]*\) instances/\1/p' "$folder/$tag.log")
hpwl=$(sed -n 's/.*DPL-0022\] HPWL after *\([0-9.]*\) u/\1/p' "$folder/$tag.log")
if [ -z "$mirrored" ] || [ -z "$hpwl" ]; then
  echo "$tag: no mirroring lines in $folder/$tag.log"
  exit 1
fi
printf '%s mirrored %s hpwl %s def %s legalized %s\n' "$tag" "$mirrored" "$hpwl" \
  "$(sha256sum < "$folder/$tag.mirrored.def" | cut -c1-16)" \
  "$(sha256sum < "$folder/$tag.legalized.txt" | cut -c1-16)" | tee -a "$folder/summary.txt"
