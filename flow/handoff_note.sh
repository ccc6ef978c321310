#!/bin/bash
# handoff_note.sh TOP_NETLIST: the note that goes with the hand-off views
set -euo pipefail
instances=$(awk '$1 == "rdr_bank" { print $2 }' "$1")
if [ -z "$instances" ]; then
    echo "handoff_note.sh: no rdr_bank instance in $1" >&2
    exit 1
fi

cat <<TEXT
Viseite-RDR hand-off views

rdr/ holds the top (rdr) with its eight banks, and rdr_bank/ the bank. The
top's GDS has the bank's layout merged in. rdr/rdr_flat.v contains the bank's
netlist ahead of the top's, so that every bank instance resolves to it.
manifest.txt gives the checksum and the source of each file.

Parasitics

Each SPEF holds its own level's nets. For timing across both levels, read
the top's file of a corner and then the bank's file of the same corner
under each instance:

    read_spef rdr/rdr_SS.spef
TEXT
for instance in $instances; do
    echo "    read_spef -path $instance rdr_bank/rdr_bank_SS.spef"
done
cat <<TEXT

SS, TT and FF are the slow, typical and fast corners of the extraction.

Constraints

    rdr/rdr_func.sdc        top, function
    rdr/rdr_shift.sdc       top, scan shift
    rdr_bank/rdr_bank.sdc   bank, both modes

rdr_bank.sdc takes its mode from the Tcl variable SIGNOFF_MODE, func or
shift, which must be set before the file is read. Left unset, it gives
function with scan_en free, as the layout flow times the bank.

Every SDC sources /opt/signoff/sdc.tcl, which sets the port delays against
the registers' mean clock arrival. On a layout with its clock tree, set the
Tcl variable clock_tree_built to 1 before the SDC is read. Otherwise the
delays count from the ideal clock edge.

Timing views

The Liberty views give the clock-to-output arcs and the clock tree paths
without on-chip variation, and the setup and hold arcs with it. Timing with
the views must apply the same set_timing_derate -cell_delay as the SDC.

The top's views are written from the sign-off extraction above, rdr_SS.spef
for rdr_slow.lib, rdr_TT.spef for rdr_typical.lib and rdr_FF.spef for
rdr_fast.lib, each corner in a session of its own, from rdr_func.sdc
without its set_driving_cell line. Their input setup tables carry a guard
for the port net's resistance between the clock port and the first tree
buffer, which the lumped clock pin of a view leaves out. The guard is the
Elmore delay of the clk net for the hdr_* inputs and of the pclk net for
the apb_* inputs, on the SPEF of the view's corner.
The block's read-back of the views applies that SDC's driving cell and load
at the ports.

The top's own sign-off takes the clock arrival of the reference register of
the port budgets on the side of the launch, which no view can carry. At the
outputs the views therefore give less slack than the top's sign-off, by that
register's spread from early to late arrival. The integration notes give the
figures.
TEXT
