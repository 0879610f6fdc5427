Akebia-CHNL integration
=======================

Akebia-CHNL is hardened once as the flat block ``chnl_top`` and placed four
times on the chip, one instance per readout feedline. Each instance takes the
converter's samples on its west edge, talks to the readout sequencer on its east
edge and has its test access on the south edge. Supply enters only through ten
TopMetal2 pads, the taps of the chip grid. This guide gives what you need to
place, supply, clock, time and test the four instances.

The figures come from run r27, release 1.4 (see the README), except where a
paragraph names another run. Run r27 ended SIGNOFF PASS, and every one of
the project's own checks passed in it. The
included tables are generated from the final database and the sign-off outputs
and say in their first lines what they were made from. After a new run, renew
them all with ``make integration-figures RUN=NAME``.

Pins
----

Every signal pin is a Metal2 or Metal3 shape on the die edge. The converter
pins, ``clk`` and ``rst_n`` are on the west edge below the west macro group,
the sequencer pins on the east edge below the east group in the sequencer's
order (interface, Ports), and the JTAG, boundary register and scan pins on the
south edge.

.. include:: pin_table.rst

Supply
------

Each rail has five TopMetal2 pads of 6 by 20 um, three on the north edge near
one sixth, one half and five sixths of the die width and two on the south edge
near one quarter and three quarters. The VDD and VSS pads of a tap stand 20 um
apart. Under each pad a TopVia2 array of 3 by 10 cuts joins an 18 um TopMetal1
strap of the same rail (specification, Floorplan sizes), and the block draws no
other TopMetal2.

The chip grid must land on the taps. Give every pad a TopMetal2 strap of its
own rail that covers the whole pad, because the block takes current only
through the cuts under its pads. The block has no other connection to the
supply, so a tap that is left open moves its current to the other taps and
raises the drop.

The static drop and the current of each tap come from sign-off's IR solve,
which holds all ten pads at the ideal supply:

.. include:: supply_taps.rst

The picture (``make ir-map``) shows the worst drop in every 5 um square, the
macros in grey and the pads in black.

IR budget
~~~~~~~~~

The specification's static drop limit is 2% of the supply per rail at 1.25
times the peak workload's power. The chip grid and the block share it, because
their drops add. The block's own sign-off holds its drop below 1.6% at
the peak workload's power, which is the whole 2% at 1.25 times, so the bar by itself
reserves nothing for the chip grid. The chip grid gets what the block leaves:
the drop from the chip's supply to each pad, at 1.25 times the tap currents
above, must stay within the column "Left for the chip" of the drop table.

Power
-----

The power of one instance over the peak workload (specification, Power),
taken from sign-off's per-instance power at the typical corner, splits as
follows (``make power-split``).

.. include:: power_split.rst

Clocks and port timing
----------------------

``clk`` (137.5 MHz) and ``tck`` (20 MHz at most) are asynchronous. Each has
its own tree inside the block, so the chip sees a clock pin with an insertion
delay:

.. include:: clock_latency.rst

The constraints count every port budget from the mean clock arrival at the
block's registers, not from the clock pin. An input delay of 3.3 ns thus means
that the data reaches the pin at most 3.3 ns after the clock edge reaches the
registers, which is the insertion delay after the edge at ``clk``. The minimum
delay of 0 means that the data must not change before that same instant. Clock
the chip's launching and capturing flops of these ports with the block's
insertion delay at each corner, or time the ports against the timing model,
which carries it. A chip clock that reaches the launching flops earlier than
that takes the difference from the hold margin of these paths.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``s_adc_tdata``, ``s_adc_tvalid``
     - ``clk``
     - 0, 3.3
     -
   * - ``rst_n``
     - ``clk``
     - 0, 3.6
     -
   * - ``s_cfg_tdata``, ``s_cfg_tvalid``, ``s_cfg_tlast``
     - ``clk``
     - 0, 3.6
     -
   * - ``s_cfg_tready``, ``m_tone_*``
     - ``clk``
     -
     - 0, 2.9
   * - ``tms``, ``tdi``, ``trst_n``, ``bsr_tdo``
     - ``tck``
     - 0, 20
     -
   * - ``tdo``, ``bsr_*`` outputs
     - ``tck``
     -
     - 0, 20
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0, a quarter of the clk period
     - 0, a quarter of the clk period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``tck``
     - 0, a quarter of the tck period
     - 0, a quarter of the tck period

The modes differ in their periods and case analysis. In the shift mode the two
scan budgets are 10 ns instead of a quarter period.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk period (ns)
     - tck period (ns)
     - ``test_mode``, ``scan_en``
   * - func
     - 7.272
     - 50
     - 0, 0
   * - mbist
     - 7.272
     - 50
     - 0, 0
   * - shift
     - 40
     - 50
     - 1, 1

Every mode assumes ``sg13g2_buf_8`` driving ``clk`` and ``tck``,
``sg13g2_buf_4`` driving every other input and 20 fF on every output, with
0.22 ns of setup and 0.05 ns of hold uncertainty and 5% derates. The paths
between ``clk`` and ``tck`` are bounded to one period of the faster clock and
have no hold check, because every crossing ends on a synchronizer or on data
that is held while it is taken.

Resets
------

Both resets are low active and are asserted asynchronously. ``rst_n`` may
also be released asynchronously, because a synchronizer of its own releases it
inside the block. ``trst_n`` resets the TAP directly, so that the TAP follows
``tms`` from the first rising ``tck`` edge after the release: release it
inside its port budget, with ``tms`` high while it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - the clk domain: datapath, configuration parser, clk side of BIST
     - 4 clk cycles
   * - ``trst_n``
     - the TAP, its registers and the tck side of BIST (ends a running pass)
     - 2 tck cycles
   * - both together
     - as each alone
     - the longer of the two

Memory contents are undefined after ``rst_n``. The sequencer
must send the one-word null packet first and then load the taps and swap, the
sine table, the FIR coefficients and the tones again (interface, Configuration
packets).

Scan
----

Scan is entered with ``test_mode`` and ``scan_en`` high, and shifts at 25 MHz
on ``clk`` (the shift mode). ``test_mode`` opens every clock gate, takes the
internal resets from their pins and holds the ``bsr_*`` outputs low.
``scan_out`` is low whenever ``test_mode`` is low. Chain 7 is on ``tck`` and
takes its falling-edge flops first.

.. include:: scan_chains.rst

JTAG and the boundary register
------------------------------

Each instance has an IEEE 1149.1 TAP with a 4-bit instruction register
(interface, TAP). ``tdo`` changes on the falling edge of ``tck`` and is low,
not floating, outside Shift-IR and Shift-DR. All four instances are built with
the same ``IDCODE_VALUE`` (1A4EC001 hex), so their IDCODEs are equal. The TAP
needs only ``tck``. Every instruction works with ``clk`` stopped, except that a
BIST pass needs ``clk``, and STATUS and MBIST_STATUS then show the values from
before the stop.

The block does not hold the chip's boundary register. It selects and steers it
through the ``bsr`` ports, and its SAMPLE/PRELOAD and EXTEST instructions shift
through it. Connect one instance's ports as follows.

.. list-table::
   :header-rows: 1

   * - Block port
     - Chip boundary register
   * - ``tdi`` (the same net)
     - serial input of the first cell
   * - ``bsr_tdo``
     - serial output of the last cell
   * - ``bsr_capture``
     - capture enable, taken at a rising edge of ``tck``
   * - ``bsr_shift``
     - shift enable, taken at a rising edge of ``tck``
   * - ``bsr_update``
     - update enable of the output stage
   * - ``bsr_mode``
     - EXTEST: the cells drive the pads
   * - ``bsr_select``
     - high while the boundary register is the selected data register

The three strobes change on the falling edge of ``tck``, so the register's
cells see them stable at the next rising edge. On the other instances, tie
``bsr_tdo`` low and leave their ``bsr`` outputs open. The four TAPs can share
``tck``, ``tms`` and ``trst_n`` and be chained from ``tdo`` to ``tdi``.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass runs March C- at speed on ``clk`` over the selected memories. It needs
``clk`` running and ``rst_n`` high. The memory bits of MBIST_CTRL and
MBIST_STATUS are in the order ``hist_ram_0`` to ``hist_ram_3``, ``tap_ram_0``,
``tap_ram_1``, ``bin_ram``, ``state_ram``, ``sine_ram``, ``resamp_ram``, from
the lowest.

#. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
#. Load the instruction MBIST_CTRL (1000) and shift 11 bits: bit 0 (run) high
   and bits 10:1 selecting the memories. The pass starts a few clk cycles
   after the falling ``tck`` edge in Update-DR. From then on the datapath is held in reset, ``m_tone_tvalid`` and
   ``s_cfg_tready`` stay low and converter samples are dropped.
#. Load MBIST_STATUS (1001) and shift 12 bits out, until bit 1 (done) is high.
   Bit 0 is busy, and bits 11:2 are the fail flags in the memory order above.
#. Load MBIST_CTRL again and shift in run low. The datapath restarts as after
   ``rst_n``. A pass leaves zeros in every selected memory and does not touch
   the others. Reload the memories after a pass as after ``rst_n``.

STATUS (1010) shows BIST mode in bit 3 while BIST holds the datapath, and
reads 0 there while ``rst_n`` is held. An ``rst_n`` or
``trst_n`` during a pass stops it (interface, When requests meet).

Placing four instances
----------------------

Only the orientation N (R0) keeps the converter pins on the west, the sequencer
pins on the east and the east edge in the sequencer's order from north to
south. A flip about the vertical axis (FN, and so S) swaps the west and east
edges. A flip about the horizontal axis (FS) keeps the sides but reverses the
east edge to south-to-north and moves the TAP, scan pins and taps to the other
edges. Use FS only if the sequencer's wiring takes that order.

The block needs no placement halo. Its cell rows, wells and macros stay inside
the core, and its wires keep the distances of the last table under Pins from
the die edges, which exceed the minimum spacing of every layer. Chip cells and
wires may therefore abut the die. A chip wire wide enough for a larger spacing
(0.60 um for wires of 10 um on Metal2 to Metal5) must stay off the die edge by
that spacing less the distance in the table. Leave the routing room that the
pins need on the west, east and south edges.

When the instances are stacked from north to south, every converter stays on
the west and every sequencer on the east. The space between two instances then
holds the south taps and test pins of one and the north taps of the next.

Hand-off views
--------------

Akebia-CHNL is hardened once as a flat block (``chnl_top``, 2129.28 by
1330.56 um) and placed four times on the chip, once per readout feedline.
You integrate it from the views that ``make views`` writes into
``build/views`` from the final database, which by default is the repaired
flow variant ``base_eco``. ``make signoff`` builds them too, after the
repair. Another database can be given as ``FINAL``, a results folder that
holds ``6_final.odb`` and ``6_final.gds``::

    make -j2 views FINAL=path/to/results/ihp-sg13g2/chnl_top/base_eco

Every view is written in an OpenROAD session of its own at two threads, so
``-j2`` runs at most two sessions at a time.

Views
~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``chnl_top.gds``
     - layout with the SRAM macros merged from the kit
   * - ``chnl_top.v``
     - netlist without supply pins and without fill cells
   * - ``chnl_top_pg.v``
     - netlist with ``VDD`` and ``VSS`` on every cell, fill cells included
   * - ``chnl_top.lef``
     - abstract: signal pins, supply pads and obstructions
   * - ``chnl_top_slow_1p08V_125C.lib``, ``chnl_top_fast_1p32V_m40C.lib``
     - timing models of the functional mode
   * - ``chnl_top_slow_1p08V_125C.spef``, ``chnl_top_fast_1p32V_m40C.spef``
     - parasitics of every signal net
   * - ``chnl_top_func.sdc``, ``chnl_top_shift.sdc``, ``chnl_top_mbist.sdc``
     - constraints of each mode, every value resolved

The GDS is the flow's ``6_final.gds`` with each macro read again from the
kit's GDS. The flow's merge adds the shapes of a subcell once for every macro
file that holds it, so the cells that the macros share held two or three
copies (1,929,060 shapes in the 1P 64x64 macro, against 865,828 in the kit).
The view holds exactly the kit's layout of every macro, and the top cell is
unchanged.

The parasitics come from OpenRCX with the kit's rules, as in the repair. The
rules give typical wires, so the capacitance unit is 1.12 pF at the slow
corner and 0.88 pF at the fast one.

Abstract
~~~~~~~~

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge, each at the die edge as placed. The supply pins are the TopMetal2
pads, 6 by 20 um, five for each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - North pads, centre x (um)
     - South pads, centre x (um)
   * - ``VDD``
     - 348.24, 1068.24, 1791.54
     - 533.94, 1628.24
   * - ``VSS``
     - 368.24, 1048.24, 1767.54
     - 509.94, 1608.24

Metal1 to TopMetal1 are blocked over the whole outline. TopMetal2 is free
apart from the pads, so the chip grid can cross the block there.
``write_abstract_lef`` blocks only the occupied extent of each layer, which
stopped 9 um short of the north edge, and blocked TopMetal2 as well, so the
view script replaces its obstructions.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` at one corner in a session of
its own, from the functional constraints and that corner's parasitics. It
holds setup and hold values from every input to ``clk`` or ``tck``,
clock-to-output delays as tables over the output load, and the clock
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table::
   :header-rows: 1

   * - Clock
     - slow_1p08V_125C (ns)
     - fast_1p32V_m40C (ns)
   * - ``clk``, rising edge
     - 1.69 to 2.37
     - 0.77 to 1.07
   * - ``tck``, rising edge
     - 0.62 to 0.66
     - 0.28 to 0.30

The models are written without the SDC's driving cells, because
``write_timing_model`` would count a clock port's driver into every arc and
your top adds its own driver in front of the block. Each input instead gets
the slew that its driver (``sg13g2_buf_8`` on the clocks, ``sg13g2_buf_4``
on data) gives on the full layout. Your timer drives the model's pin as one
lump of the pin's capacitance, so each load of a port's net gets the block's
arrival there less that lumped driver's as the wire's delay, and the block's
slew (``flow/port_slews.tcl``): on a long port net the arcs would otherwise
read the wire from an ideal ramp at the pin.

The setup and hold values carry the block's own 5% OCV. ``write_timing_model``
sets the SDC's derates aside while it measures, so the view script measures
every setup and hold value again on the block with the derates of 0.95 early
and 1.05 late on cell and net delays, and writes these values in place of the
nominal ones. The script stops if its nominal measurement differs from
``write_timing_model`` by more than 2 ps. In run r27 the derates add up to
0.260 ns of setup and 0.191 ns of hold at an input at the slow corner, and
0.106 ns and 0.079 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Model values
     - OCV derates
     - Clock uncertainty
   * - Setup and hold at the inputs
     - included
     - not included
   * - Clock-to-output delays
     - nominal, derated by your timer
     - not included
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - nominal
     - not included

The clock-to-output delays stay nominal because one timing group holds a
single table for the early and the late path, and OpenSTA keeps only one
timing group per arc, so the model can't carry both derates there. Your
timer's derates act on these delays as on any cell delay, but not on setup
and hold values.

The clock uncertainty is left to the chip, because every check on the block's
ports is made at the top, at the block's input pins or at the chip's own
flops, and your uncertainty applies to each of them. Counting it in the model
as well would count it twice at the inputs.

Time the chip with these models as follows, so that its ports are timed no
kinder than in the block's own sign-off:

* Derate cell and net delays by at least 0.95 early and 1.05 late, the model
  instances included. Don't derate cell checks (``-cell_check``), because the
  setup and hold values carry the block's derates already.
* Set at least 0.22 ns of setup and 0.05 ns of hold uncertainty on ``clk`` and
  ``tck``.

Note the following limits of the models:

* Setup and hold values are single numbers at the slew above. A slower
  clock or data edge at the block's pins is not reflected.
* ``write_timing_model`` keeps one delay for each clock-to-output arc, from
  the latest path, so a hold check on an output can read more slack at the
  top than on the block: 14 ps at ``bsr_mode`` at the slow corner in run
  r27.
* Every port's buffer stands beside its pin (``make check-port-buffers``),
  so the model lumps no long port net into a pin.
* Only the functional mode is modelled. Scan shift and memory BIST are
  timed on the block with ``chnl_top_shift.sdc`` and ``chnl_top_mbist.sdc``.
* ``scan_en`` and ``test_mode`` are held at 0 by case analysis, so the
  models have no arcs for them or for ``scan_out``.

Constraints
~~~~~~~~~~~

Each SDC is written by ``write_sdc`` after the parasitics of both corners and
the mode's constraints are read. It sources nothing and names no file. The
port delays count from the mean clock arrival at the block's registers, so
each one keeps ``-reference_pin`` on the register that lies nearest that mean
at both corners (for ``clk``, ``u_tone.u_schedule.pass_frame[1]$_DFFE_PN0P_/CLK``
in run r27). You can read these files only with the block's netlist.
``scripts/check_view_sdc.tcl`` holds each one to constraint commands and
object queries, without variables or a path into this repository, the kit or
``/opt``.

The abstract carries no antenna data (``ANTENNAGATEAREA``,
``ANTENNADIFFAREA``), so the chip's antenna repair can't see the gates behind
the block's inputs.

Checks
~~~~~~

``make views`` checks every view as it writes it and then compares the
abstract and the models with the block (``make check-views``). The block is
timed on its full database and its SPEF at each corner. The LEF and the
Liberty are then read as a black box in a wrapper with one instance, with the
same functional SDC. In the wrapper each port delay that counts from a
register inside the block moves by that register's clock arrival on the full
layout. Both sides are timed as in the block's sign-off. The block gets the
SDC's derates and clock uncertainty. The black box gets the same SDC, whose
derates act on the model's clock-to-output delays and whose uncertainty
applies to every check, while the setup and hold values count as written.
Every port's worst setup and hold slack must agree within 50 ps, which is the
hold uncertainty, the smallest margin that a check at the top carries. A port
that is timed on one side only fails.

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports that agree
     - Largest difference, model minus block (ns)
   * - slow_1p08V_125C
     - 128 of 128
     - +0.014 (hold at ``bsr_mode``)
   * - fast_1p32V_m40C
     - 128 of 128
     - +0.003 (hold at ``bsr_mode``)

The table is from the views of run r27 (variant ``base_eco``). The
differences at the boundary register's controls come from the single
clock-to-output table (Timing models); on the tone outputs and the
converter and configuration inputs they are 1 ps or less. The models as
``write_timing_model`` writes them, without the derates in their setup and
hold values, fail this check: in run r12 72 ports at the slow corner and 67
at the fast corner, by up to 0.226 ns at ``s_cfg_tdata[28]``.

What the abstract and the timing model leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views come from OpenROAD's ``write_abstract_lef`` and
``write_timing_model``, and their output lacks the following.

* The abstract has no antenna data on its pins (no ANTENNAGATEAREA or
  ANTENNADIFFAREA), so the chip's antenna check must look into the block
  through its GDS or DEF.
* The abstract has no SYMMETRY statement, so it does not hold a router or
  placer to the orientation rule above.
* The timing model holds one mode and one corner. Setup and hold at the inputs
  are single values that do not depend on the input slew, output delays depend
  on the load alone, and the clock insertion delay is given as the minimum and
  maximum clock tree path.
* The timing model holds no clock uncertainty, and its clock-to-output delays
  and clock tree paths hold no OCV (see Timing models).
* The timing model has no power (no leakage or internal power, no supply
  pins), no noise data and no slew or capacitance limits on its pins.
