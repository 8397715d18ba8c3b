#!/usr/bin/env bash
# ============================================================================
# asap7_cells.sh : kit cell models for every threshold flavour
# ============================================================================
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have
# the same function, so their models are the RVT ones renamed. The kit's
# clock gates are left out because sim/asap7_icg.sv models them.

set -euo pipefail

output=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$kit"/empty.v; do
  test -f "$file" || { echo "asap7_cells.sh: $file is missing" >&2; exit 1; }
done

for flavour in R L SL; do
  for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$kit"/empty.v; do
    awk '/^module ICG/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' "$file" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g"
  done
done > "$output.tmp"

mv "$output.tmp" "$output"
