Metal5 over the macros
======================

The global route of run r06 overflowed because the global router gave
Metal5 no capacity over the macros, and this run found why and fixed it.

With Metal5 as its top routing layer, the global router treats a layer that
is blocked below (the macros obstruct Metal1 to Metal4) and has no routing
layer above as unusable over that macro. So the only layer that can cross a
turned macro, and the one the floorplan relies on, was closed there. The
routing resources of the flow's log show it:

::

    Metal5     Horizontal     677374        553287    (TopMetal1 out of range)
    Metal5     Horizontal     792102        692203    (TopMetal1 in range, derated 100%)

``flow/global_route.tcl`` now gives the global router TopMetal1 as a layer
with all of its capacity removed, so no signal is routed on it and Metal5
keeps its 17% more capacity over the macros. ``flow/detail_route.tcl`` puts
the signal layers back to Metal2 to Metal5 before detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r06
     - This run
   * - Overflow
     - 11,691 after 15 extra iterations, stopped
     - 0
   * - Total wirelength
     - not reached
     - 5,498,877 um
   * - TopMetal1 usage
     - n/a
     - 0
   * - Setup after the global route's repair, slow corner
     - n/a
     - -0.168 ns (one endpoint left)
   * - Hold after the global route's repair
     - n/a
     - met, 0.052 ns

A diagnostic global route on the same database without any macro via stacks
had still overflowed by 7,164, which pointed past the stacks to the router.
With this setting it overflowed by 2 after 15 iterations before the flow's
own run reached 0. The via stacks stay thinned to every third stripe, since
they do block Metal5 tracks for the detailed router.
