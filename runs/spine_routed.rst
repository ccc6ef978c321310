Spine legs after routing
========================

Every bus leg was timed again at each bank position on the routed top, with
the parasitics extracted from its layout and the tree's clock arrivals, at
the slow corner. The run is ``make spine-check-top`` on the final layout of
the top over the bank's routed views, whose worst setup slack at sign-off is
+8.2 ps. The hops are measured as in the placement record: a spine hop runs
from the clock pin of the launching register to the data pin of the station
or hub return register, and a bank hop from the station's clock pin to the
bank pin (request and update legs) or from the bank pin to the station
(response legs). Each row gives the worse of the two banks of a position.
The wire column is the sum of the straight distances between the pins along
the path, not the routed length.

The repairs after the clock tree and after global routing hold the spine
hops to the bus plan's 52% (request and update) and 55% (response) of the
period, as the placement repair does. Without that, the request hop to
position 3 took 69% of the period after routing.

===================  ========  ==========  ==  ======  ==========  =========  ====  =========  ==  =========
leg                  position  spine (ps)  %   plan %  slack (ps)  wire (um)  bank  bank (ps)  %   wire (um)
===================  ========  ==========  ==  ======  ==========  =========  ====  =========  ==  =========
instrument request   0         176         19  52      614         62         s0    125        13  31
instrument request   1         236         25  52      550         216        s1    117        12  28
instrument request   2         365         39  52      382         364        s2    127        13  25
instrument request   3         457         49  52      289         521        s3    151        16  50
instrument response  0         124         13  55      609         90         n0    201        21  42
instrument response  1         268         28  55      498         321        s1    266        28  25
instrument response  2         308         33  55      439         404        n2    208        22  40
instrument response  3         459         49  55      283         537        n3    131        14  46
permission request   0         188         20  52      615         102        s0    139        15  31
permission request   1         255         27  52      536         253        s1    124        13  30
permission request   2         367         39  52      379         432        s2    129        14  19
permission request   3         449         48  52      298         573        s3    141        15  54
permission response  0         140         15  55      604         137        n0    305        32  36
permission response  1         182         19  55      529         303        n1    303        32  36
permission response  2         266         28  55      483         441        s2    237        25  28
permission response  3         318         34  55      424         603        n3    218        23  35
update               0         266         28  52      526         215        s0    156        17  30
update               1         332         35  52      424         346        s1    149        16  29
update               2         448         48  52      314         485        s2    151        16  24
update               3         473         50  52      278         594        s3    156        17  78
===================  ========  ==========  ==  ======  ==========  =========  ====  =========  ==  =========

The worst spine hops are the update and instrument request legs at
position 3, at 50% and 49% of the period over about 520 to 595 um, and the
instrument response at position 3 at 49%. No hop reaches the 65% at which a
mid-spine station would be added, so the latency stays at 17 cycles for
every bank. Every bank hop stays within the bank's budget of 40%. The
worst are the permission responses of positions 0 and 1, at 32% (305 ps
over 36 um), most of which is hold buffers before the station registers:
the banks' registers run about 10 ps ahead of their stations at the fast
corner.

Not measured here: the hops at the fast corner, and the routed length of
each leg on its planned layer. The layers that the router chose are not
checked against the bus plan.
