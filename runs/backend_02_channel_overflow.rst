Channel overflow on the second placement
========================================

The second synthesis (56,191 cells, 20,026 registers) came with a new floorplan
of 385.34 by 240.84 um, whose inside corner stands at x = 192.67 um, right
above the channel of bank 3. We ran the clock tree stage on it unchanged and
then with two changes. Routing did not pass.

Clock tree
----------

Hold repair at the tree stage added 7,818 buffers (4.0% of the cell area). The
ends that they served were 4,667 SI pins, 1,126 macro inputs and 945 D pins.
We made two changes:

* Scan chains are reordered after the tree. Within each stretch between a chain's
  ends and its lockup latch, the flops of one leaf net are taken together, and
  the last flop of each chain stays last. Hops between leaves fell from 14,132
  to 1,360.
* The shadow banks' clock pins are fed 50 to 90 ps before the mean register
  arrival at SS, against 15 to 50 before. The macros need 50 ps of hold, and
  their inputs come from registers beside them. The prior, strobe, tracker and
  log stores stay at 15 to 50 ps, since the prior store's write data is the
  setup-critical end at global route.

With both, hold repair at the tree stage added 3,243 buffers (1.9%). Setup
stayed met at the estimate (+44.7 ps at SS), and the port registers stayed
within -28 to +9 ps of the mean.

Global route
------------

The first route stopped because 1,222 nets had to cross the edge of the area
from (181.8, 0.0) to (192.7, 22.8) um, across which the router counted 1,023
tracks at its settings (the router's report, excerpt in
``tools/log_excerpts.rst``, section *Channel overflow on the second
placement*). That area is the lower quarter of bank 3's channel. At the
platform's layer adjustment of 0.25 the route could not finish. At 0.10 it
finished with every edge within its free tracks (284 edges over the adjusted
capacity by 299 tracks), and we now use 0.10.

After the repairs on global routes (1,406 buffers for slew, setup sizing,
1,760 hold buffers at a margin of 0), neither the incremental update nor a
fresh route finished. The congestion report grew from 303 gcells to 5,657,
spread over the lower 40 um of the channels of banks 2 to 5. The route stage
therefore stops on overflow unless ``ROUTE_ALLOW_OVERFLOW=1`` is set. With it
set once, the second route ended with 19 gcell edges short of free tracks, and the
detailed router was down to 1,881 violations after five passes when the run was
stopped, because the netlist with a write table of 48 entries replaced this one.

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
Leaf hops in the scan chains       14,132      1,360
Hold buffers at the tree stage     7,818       3,243
Hold buffer share at the tree (%)  4.0         1.9
Earliest bank clock lead (ps)      18          51
Layer adjustment                   0.25        0.10
Congested gcells, first route      ..          303
Congested gcells after repairs     ..          5,657
=================================  ==========  ==========

Open
----

The channels of the middle banks hold about as many nets as their tracks. The
fix lies in the floorplan or the placement (wider channels for the middle
banks, or fewer cells placed in their lower part), not in the routing settings.
