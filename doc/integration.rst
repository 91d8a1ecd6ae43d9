Duleek-DFB integration notes
============================

Duleek-DFB is delivered as a hard block for the chip's top level: a routed
database, GDS, LEF, Liberty views, netlist, SPEF and the constraints by mode,
all built by ``make`` from this repository. The chip carries one instance.

Outline and keep-out
--------------------

The block is a rectangle about 1.4 times as wide as it is tall. Its northwest
corner holds a 150 by 150 um keep-out for the top's process monitor, free of
cells, macros, pins and block wiring on every layer. The outline of each
revision and its pin positions are listed by ``make check-pins``.

Supply
------

The block's supply pins are its vertical TopMetal1 straps (``VDD`` and
``VSS``, 2.2 um wide, 37.8 um apart for each net). The block uses no
TopMetal2, which belongs to the chip. The chip is assumed to run horizontal
TopMetal2 straps across the block, one ``VDD`` and one ``VSS`` strap in every
200 um of height, ``VDD`` straps at 50 um plus a multiple of 200 um from the
block's south edge and ``VSS`` straps 100 um above them, joined to every
TopMetal1 strap that they cross. The block's static drop is judged with feed
points at exactly those crossings (``signoff/power_base.toml``, written by
``scripts/power_sources.py`` from the routed DEF). A sparser chip grid must be
checked at the top level.

The specification's limit of 3% static drop per rail is the block's share.
The chip's own drop in its TopMetal2 straps and bumps comes on top of it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the block's pin
   * - ``sclk``
     - 122.88 MHz, the sample clock; its source is the chip's, the block
       builds its own tree
   * - ``hclk``
     - 50 MHz fabric clock, asynchronous to ``sclk``
   * - ``sresetn``
     - asynchronous, active low; released inside the block through a
       two-stage synchronizer
   * - ``hresetn``
     - active low, released synchronously to ``hclk`` by the system and
       timed as an ``hclk`` input with 10 ns of budget
   * - ``test_mode``, ``scan_en``
     - low in functional operation, high for scan shift at 25 MHz

Port budgets
------------

Input and output delays are those of the specification, counted from the mean
clock arrival at the block's port registers: beam input 3.3 ns, ping inputs
3.7 ns and detection output 4.1 ns on ``sclk``, AHB-Lite 10 ns on ``hclk``,
scan 10 ns on the 40 ns shift clocks. Every input is assumed to be driven by
an ``sg13g2_buf_4`` and every output to see 10 fF.

Flat timing
-----------

The block is flat, so the chip times it through its Liberty views, and no
flat timing across a hierarchy of levels applies inside it.
