#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# cut_scan_chain.sh : deliberate test bug, ties one scan input low
# ---------------------------------------------------------------------------
# deliberate test bug: the first SI pin of the final netlist is tied to 0,
# which cuts its chain, and the scan shift check must report it.
set -euo pipefail

netlist="${1:-build/flow/final/pge.v}"
test -f "$netlist"
sed -i "0,/\.SI([^)]*)/s//.SI(1'b0)/" "$netlist"
grep -q "\.SI(1'b0)" "$netlist"
