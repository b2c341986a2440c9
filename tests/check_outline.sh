#!/usr/bin/env bash
# ============================================================================
# check_outline.sh
# Lane outline and starting utilization of a database
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:?usage: $0 DATABASE.odb}
if [ ! -f "$odb" ]; then
  echo "FAIL check_outline: no database $odb"
  exit 1
fi
LEVEL=mdet_lane CHECK_ODB=$odb openroad -no_init -no_splash -exit tests/check_outline.tcl
