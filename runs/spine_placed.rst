Spine legs after placement
==========================

Every bus leg was timed at each bank position on the placed top, at the
slow corner with ideal clocks and wires estimated from the placement. The
run is ``make spine-report`` on the top placed over the bank's views at 62
segments (outline 159.300 x 159.300 um), whose worst setup slack is
+125.2 ps.

A spine hop runs from the clock edge at the launching register to the data
pin of the station register (request and update legs) or of the hub return
register (response legs, through the OR of every position nearer the hub).
A bank hop runs from the clock edge at the station register to the bank's
pin on request and update legs, and from the bank's pin to the station
register on response legs, so the bank's own clock-to-output is left out.
Each row gives the worse of the two banks of a position. The placement
estimate prices every wire at the platform's mean layer values. The column
on M6 times the same cells with every signal wire priced as M6, the bus
plan's layer for the request and response legs. The update leg is planned on
M4, so its M6 figure is optimistic.

The flow's setup repair aims the spine hops at the plan's shares of the
period (52% for request and update hops, 55% for response hops), and places
each station's registers under the bank pins of their leg and the hub's
spine registers at the spine's mouth. These targets steer the repair only,
and the slack below is against the constraints.

===================  ========  ==========  ==  =======  ======  ==========  =========  ====  =========  ==  =========
leg                  position  spine (ps)  %   % on M6  plan %  slack (ps)  wire (um)  bank  bank (ps)  %   wire (um)
===================  ========  ==========  ==  =======  ======  ==========  =========  ====  =========  ==  =========
instrument request   0         228         24  24       52      642         62         s0    201        21  28
instrument request   1         320         34  32       52      543         222        s1    225        24  29
instrument request   2         393         42  38       52      476         400        n2    209        22  9
instrument request   3         465         49  43       52      403         529        s3    276        29  54
instrument response  0         201         21  21       55      673         54         n0    79         8   27
instrument response  1         326         35  31       55      548         222        n1    78         8   26
instrument response  2         410         44  38       55      465         402        n2    74         8   25
instrument response  3         473         50  42       55      402         541        n3    84         9   37
permission request   0         292         31  31       52      578         101        s0    251        27  31
permission request   1         344         37  33       52      519         266        s1    249        27  31
permission request   2         423         45  39       52      459         422        s2    248        26  28
permission request   3         481         51  44       52      397         565        s3    332        35  48
permission response  0         285         30  29       55      588         154        n0    55         6   29
permission response  1         340         36  33       55      533         264        n1    56         6   28
permission response  2         439         47  41       55      444         430        n2    57         6   28
permission response  3         500         53  44       55      384         598        n3    60         6   31
update               0         299         32  30       52      564         163        s0    296        32  30
update               1         375         40  35       52      496         333        s1    295        31  25
update               2         480         51  42       52      404         484        s2    252        27  30
update               3         500         53  46       52      374         592        s3    279        30  43
===================  ========  ==========  ==  =======  ======  ==========  =========  ====  =========  ==  =========

The worst spine hops are the update and permission response legs at
position 3, at 53% of the period (500 ps over about 595 um), and 46% and
44% priced on M6. No hop reaches the 65% at which a mid-spine station
would be added, so the latency stays at 17 cycles for every bank. Every bank
hop stays within the bank's first budget of 40%, the worst at 35%
(permission request into ``u_bank_s3``), and no station lies more than 54 um
of wire from its bank pins.

These are placement estimates. The clock tree, routing and extraction are
still to come, as is the measure on the routed layers that the bus plan
asks for.
