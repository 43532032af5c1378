Assertions in the synthesized netlist
=====================================

The first synthesis of the full RTL finished, but the floorplan stage could not read its netlist::

   [ERROR STA-0171] build/hagen_che/1_synth.v line 87646, syntax error

The line holds a ``$check`` cell. Yosys keeps the RTL's immediate assertions as formal cells, and
``write_verilog`` prints them as instances that no Liberty defines.

We now run ``chformal -remove`` right after elaboration, since the assertions serve simulation only.
The rerun (r02) read the netlist and reached global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Netlist read by OpenROAD
     - no
     - yes
   * - Cell area after synthesis (um2)
     - 718,638
     - 719,844
