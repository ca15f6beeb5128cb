#!/usr/bin/env bash
# ============================================================================
# present.sh : fail unless every design tool is on the path
# ============================================================================

set -euo pipefail

for tool in gatesyn laypnr eqcheck poppy signoff openroad verilator klayout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
