#!/bin/bash
# ============================================================================
# run.sh : workload at 16 baselines per lane, latency recorded
# ============================================================================
set -euo pipefail

out=build/bench/lane16
mkdir -p "$out"

# The RTL is the copy with the patches of eco/ (make eco-rtl)
rtl=build/eco/rtl
if [[ ! -f $rtl/patched ]]; then
    echo "lane16: FAIL, $rtl not found: run make eco-rtl first"
    exit 1
fi

# A hardened partition is instantiated without a parameter override, so the
# top is copied with BASELINES_PER_LANE passed on to all five partitions.
sed -E 's/^(\s*)(vcp_lane|vcp_packetizer)(\s+)(u_[a-z0-9]+)(\s*)\(/\1\2 #(.BASELINES_PER_LANE(BASELINES_PER_LANE))\3\4\5(/' \
    $rtl/top/vcp_top.sv > "$out/vcp_top.sv"
overrides=$(grep -c '#(.BASELINES_PER_LANE(BASELINES_PER_LANE))' "$out/vcp_top.sv" || true)
if [[ $overrides != 5 ]]; then
    echo "lane16: FAIL, $overrides of 5 partition instances take the parameter"
    exit 1
fi

top_sources=$(ls $rtl/top/*.sv | grep -v '/vcp_top.sv$')
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --output-split-cfuncs 1000 --top-module vcp_tb_lane16 -Mdir "$out/obj" -o vcp_tb_lane16 \
    tb/models/*.sv $rtl/common/*.sv $rtl/lane/*.sv $rtl/packetizer/*.sv $top_sources "$out/vcp_top.sv" \
    tb/vcp_model_pkg.sv tb/vcp_link_partner.sv tb/vcp_ahb_master.sv tb/vcp_harness.sv tb/vcp_tb_lane16.sv \
    > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "lane16: FAIL, build"; exit 1; }

"$out/obj/vcp_tb_lane16" +test=workload +seed=1 +tiles=8 +period_ns=0.941 > "$out/run.log" 2>&1 || true

# The run passes on content; its latency is a known miss against 18 cycles
if ! grep -q '^BENCH PASS$' "$out/run.log" || grep -q 'BENCH FAIL' "$out/run.log"; then
    tail -n 20 "$out/run.log"
    echo "lane16: FAIL, packets at 16 baselines per lane"
    exit 1
fi
latency=$(grep -oE 'FIGURE tile_latency_cycles [0-9]+' "$out/run.log" | awk '{print $3}' | tail -n 1)
if [[ -z $latency ]]; then
    echo "lane16: FAIL, no latency figure"
    exit 1
fi
grep 'Tile latency' "$out/run.log" || true
if (( latency > 18 )); then
    echo "lane16: PASS on content, latency $latency cycles, a known miss against 18 (review R1)"
else
    echo "lane16: PASS, latency $latency cycles"
fi
