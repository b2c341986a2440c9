#!/usr/bin/env bash
# ============================================================================
# slvt_share.sh
# SLVT share of each level's database
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
release=A0
levels="mdet_lane mdet"
odb=""
fault=""

while [ $# -gt 0 ]; do
  case $1 in
    --release) release=$2; shift 2 ;;
    --level)   levels=$2; shift 2 ;;
    --odb)     odb=$2; shift 2 ;;
    --fault)   fault=$2; shift 2 ;;
    *)
      echo "usage: $0 [--release A0|B0] [--level mdet_lane|mdet] [--odb FILE.odb] [--fault slvt]"
      exit 2 ;;
  esac
done

case $release in
  A0) round="" ;;
  B0) round=_b0 ;;
  *)  echo "FAIL slvt_share: unknown release $release"; exit 1 ;;
esac
if [ -n "$odb" ] && [ "$(wc -w <<< "$levels")" -ne 1 ]; then
  echo "FAIL slvt_share $release: --odb needs one --level"
  exit 1
fi
case $fault in
  ""|slvt) ;;
  *) echo "FAIL slvt_share $release: unknown fault $fault"; exit 1 ;;
esac
command -v openroad > /dev/null || { echo "FAIL slvt_share $release: openroad not found"; exit 1; }

failed=0
for level in $levels; do
  database=${odb:-$BUILD/$level$round/12_final.odb}
  if [ ! -f "$database" ]; then
    echo "FAIL slvt_share $level $release: $database not found"
    failed=$((failed + 1))
    continue
  fi
  output=$(SLVT_LEVEL=$level SLVT_RELEASE=$release SLVT_ODB=$database SLVT_FAULT=$fault \
    openroad -no_init -no_splash -exit tests/slvt_share.tcl 2>&1)
  code=$?
  verdict=$(grep -E '^(PASS|FAIL) slvt_share' <<< "$output" | tail -1)
  if [ $code -ne 0 ] && [[ $verdict != FAIL* ]]; then
    verdict="FAIL slvt_share $level $release: openroad stopped with code $code: $(tail -1 <<< "$output")"
  fi
  echo "${verdict:-FAIL slvt_share $level $release: no verdict}, $database"
  [[ $verdict == PASS* ]] || failed=$((failed + 1))
done
[ $failed -eq 0 ]
