First detailed route of the engine
==================================

We ran ``make engine-route`` on the globally routed engine (78,315 cells,
of which 17,297 are buffers). The stage routes M1 to M5 on 8 threads, checks
antennas, fills the rows and connects the fill to the supplies.

The first start stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the layers with ``set_routing_layers`` ahead of
``detailed_route``. The second start spent 3 min 49 s in pin access and
12 min 34 s in its first pass, which ended with::

    [INFO DRT-0199]   Number of violations = 16649.
    [INFO DRT-0267] cpu time = 01:23:08, elapsed time = 00:12:34, memory = 16391.76 (MB), peak = 17856.27 (MB)

The second pass took 21 min 58 s and brought the count down to 1,583::

    [INFO DRT-0199]   Number of violations = 1583.
    [INFO DRT-0267] cpu time = 02:16:48, elapsed time = 00:21:58, memory = 17718.62 (MB), peak = 20101.46 (MB)

The router was converging, but we stopped it at the start of its third
pass, 40 minutes in, at the end of the working session. There is no routed
engine yet. By then the engine's RTL had also changed (``engine_cost.v``),
and the new netlist differs from the one this run was built on, so the next
``make engine`` starts again from synthesis. The database it started from was already far from closure (setup
-416 ps and hold -242 ps at global route, see the record of the global
route), so its timing after routing would have decided nothing.

Not run: the final stage (GDS, netlist, DEF, parasitics), the engine's
routed views and any sign-off check on a routed layout.
