#!/bin/sh
cd "$(dirname "$0")/../.." && verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps --assert --top-module bank_smoke_tb -f tests/bank_smoke/files.f "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" --Mdir build/bank_smoke && build/bank_smoke/Vbank_smoke_tb
