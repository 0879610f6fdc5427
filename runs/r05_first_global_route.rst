First global routes
===================

The first three global routes of the block overflowed, and none was taken
to detailed routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Channels
     - Layer reserve (Metal2, Metal3, Metal4 and 5)
     - Overflow
   * - 1
     - 60 um
     - 0.65, 0.5, 0.15
     - 32,260 after 25 extra iterations
   * - 2
     - 60 um
     - 0.3, 0.25, 0.1
     - 21,992 after 10 extra iterations
   * - 3
     - 100 um
     - 0.3, 0.25, 0.1
     - 17,798 after 15 extra iterations

All three were stopped once the overflow had stayed high for several
iterations. The congestion reports put all of it in the two macro groups and
none in the central region or the south band. In attempts 1 and 2 it lay in
the channels, where two facing macros bring about 680 pins onto a pair of
784 um edges. With 100 um channels the channels cleared, and the overflow
moved onto the macros themselves and was mostly horizontal:

::

    violation type: Horizontal congestion
        comment: capacity:0 usage:5 overflow:5

Over a turned macro only Metal5 can carry a signal, and it runs east to west,
as the buses need. But each macro has a Metal4 supply stripe every 5.15 um
along its height, and the grid put a via stack from TopMetal1 onto every
stripe under each of its straps. Each stack's Metal5 pad is 2.81 um tall,
so the Metal5 tracks of every stripe row were blocked at the straps' x
positions, and a bus could cross a macro only between the rows.

Fixes carried into the next run:

* The channels are 100 um (``MACRO_CHANNEL_WIDTH``), which cleared them.
* ``flow/macro_vias.tcl`` keeps the via stacks on every third supply stripe
  of each net and removes the rest, right after the grid is built. Over
  ``hist_ram_1`` 69 stacks remain on 23 stripe rows, a third of the rows
  that were blocked before.
* The flow's constraints bound ``rst_n`` and ``scan_en`` by the 40 ns shift
  period, as ``test_mode`` already was, because after the tree 639 of the
  900 failing endpoints were these test-only paths.

Not checked yet: the supply current through the remaining stacks, which the
electromigration check must judge once the grid is sized.
