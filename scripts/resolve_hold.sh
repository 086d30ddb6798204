#!/bin/sh
# usage: scripts/resolve_hold.sh [build folder] [plusargs]
set -e
out=${1:-build/resolve_hold}
[ $# -gt 0 ] && shift

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module vsr_resolve_tb --Mdir "$out" -o resolve_hold -Irtl \
  tb/vsr_tb_cell_models.sv macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv macros/fakeram7_256x256.sv \
  rtl/vsr_pkg.sv rtl/vsr_clock_gate.sv rtl/vsr_sync.sv rtl/vsr_async_fifo.sv rtl/vsr_axi_manager.sv \
  rtl/vsr_sram_1r1w_128x64.sv rtl/vsr_sram_1r1w_64x64.sv rtl/vsr_sram_1rw_256x256.sv \
  rtl/vsr_tile_store.sv rtl/vsr_id_store.sv rtl/vsr_bitmap.sv rtl/vsr_resolve.sv \
  tb/vsr_resolve_tb.sv > "$out.build.log" 2>&1 || { tail -30 "$out.build.log"; exit 1; }

status=0
"$out/resolve_hold" "$@" > "$out.log" 2>&1 || status=$?
grep -v "^- " "$out.log"
[ "$status" -eq 0 ] && grep -q "^RESOLVE HOLD PASS$" "$out.log"
