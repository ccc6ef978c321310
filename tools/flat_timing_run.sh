#!/bin/bash
# flat timing in the layout tool: flat_timing_run.sh SCRIPT
# With no LEF read, the tool links the design from Liberty alone, which is
# all that timing needs. One thread each, so that sessions can run side by side.
set -euo pipefail
exec laypnr -exit -no_splash -threads 1 "$1"
