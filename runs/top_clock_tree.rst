Clock tree of the top
=====================

The top's tree for ``clk`` drives 3,607 registers and the ``clk`` pins of the
eight banks. Each bank pin must be clocked ahead of the spine stations by the
bank's own insertion delay, which its Liberty view gives as the clock tree
path to its registers (323 ps at the slow corner, 183 ps at the fast one in
the routed view), so that a station and the port registers of its banks see
the same edge. The ``pclk`` tree drives the 187 APB registers. Figures below
come from the flow's placement estimates after the clock-tree step, except
where the routed top is named.

Views of the bank
-----------------

The placed views of the bank give no insertion delay and a ``clk`` pin of
828 fF. A tree built on them drove the eight pins with 748 ps of slew and
reached the registers at 770 to 866 ps. The trials that followed used a
stand-in for the routed view, kept outside the repository: the placed views
with a 10 fF ``clk`` pin, the bank's first measured insertion delay (325 ps
slow, 178 ps fast, 231 ps typical) as its clock tree path, and every
clock-to-output and constraint arc moved by that delay. Those figures are
estimates. The last runs read the bank's routed views.

Bank pins against the stations
------------------------------

The tree builder takes a block's clock tree path into account, but left
unbounded it clocked the banks 28 to 55 ps later than their stations at the
slow corner, over the 47 ps that a port register may stand from the mean
arrival. The flow's later repairs do not change that. With a skew bound
(``-max_skew``, kept in ``tools/top_cts.tcl``) the offsets fell to within
10 ps at both corners, for a tree about 85 ps longer.

Ingress hold window
-------------------

The tree is deep, because every station waits for the bank pins plus the
bank's insertion delay, and the 5% derates on it close the ingress window.
Setup at the slow corner leaves a ``hdr_data`` path about 185 ps behind the
612 ps input delay, and hold at the fast corner needs about 80 ps, which the
hold buffers stretch to about 190 ps at the slow corner. The repair stopped
at hold -19.6 ps with setup at its margin::

   Startpoint: hdr_data[107] (input port clocked by clk)
   Endpoint: u_ingress.ingress_data[107]$_DFF_P_
    428.8  428.8   clock network delay (propagated)
    492.2  492.2   clock network delay (propagated)
           -19.6   slack (VIOLATED)

Two changes opened it. Buffers and inverters are taken in LVT, so the tree
is about 130 ps shorter at the slow corner and the hold buffers lose less
from the fast corner to the slow one. The ingress registers are built ahead
of the other registers (``set_clock_latency`` before the tree, which the tree
builder turns into skew), which gains more hold at the fast corner than it
costs setup at the slow one. Built 35 ps ahead, they met both sides on the
stand-in. On the routed views sign-off found the ingress 0.3 ps short of
setup with 6.7 ps of hold, so they are now built 45 ps ahead, which the
tree meets to within about 42 ps of the mean at the slow corner. Sign-off
then gave the top 8.2 ps of setup and 3.0 ps of hold.

.. list-table::
   :header-rows: 1

   * - tree
     - registers, slow (ps)
     - banks against stations, slow / fast (ps)
     - setup, slow (ps)
     - hold, fast (ps)
     - cells
   * - placed views, unbounded
     - 770 to 866
     - not balanced
     - 10.5
     - -39.4
     - 14,883
   * - stand-in views, unbounded
     - 686 to 699
     - +28 to +55 / +9 to +25
     - 10.5
     - -36.3
     - 13,573
   * - skew bound of 30 ps
     - 773 to 780
     - +5 to +9 / -2 to +8
     - 10.3
     - -19.6
     - 13,699
   * - ingress 35 ps ahead
     - 752 to 793
     - +16 / +5 to +14
     - 10.0
     - -14.1
     - 13,813
   * - LVT buffers and inverters
     - 635 to 673
     - +8 to +20 / -13 to 0
     - 13.1
     - 10.0
     - 13,553
   * - routed views, routed top
     - 611 to 656
     - +2 to +20 / -18 to -1
     - -3.1
     - 10.2
     - 16,858
   * - final top, ingress 45 ps ahead
     - 586 to 639
     - +11 to +16 / -10 to +2
     - 1.5
     - 9.3
     - 16,999

Shift mode
----------

The flow times function alone, where the scan inputs carry nothing. At
sign-off the shift mode timed them at the mean clock arrival, and 21 chain
heads missed hold by up to 42.5 ps (``scan_in[16]`` into
``u_context.order_line[290]``). The hook after the tree now gives the scan
inputs the shift mode's hold check for the repairs, and the chain heads met
it at the next sign-off timing run.

Failed or not checked
---------------------

* The tree is some 630 ps deep at the slow corner, and its derates are what
  remains of the ingress window. The bank's insertion delay and the 600 um
  from the clock pin to the east banks set that depth.
* The bank registers run up to 10 ps ahead of their stations at the fast
  corner and up to 16 ps behind at the slow one, because the bank's own
  tree, in RVT, slows more from corner to corner than the top's LVT tree.
