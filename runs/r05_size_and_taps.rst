Size at first synthesis and the choice of TAPS
==============================================

The plan counts about 36,000 cells, and TAPS is to be set to 4, 6 or 8 to come nearest that figure
at the first synthesis. The first synthesis of the whole design (run r03, TAPS 6, Booth
multipliers, ``abc -D`` at ss_100C_1v60) gave 87,033 cells and 719,844 um2, with 9,038 flops.

Cells per unit, each synthesized alone with the same recipe and the SRAMs as black boxes:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - che_traj_fit (with che_fit_weights, 18,028)
     - 38,009
     - 11,000
   * - che_freq_interp at TAPS 4, 6, 8
     - 25,779, 31,414, 36,685
     - 11,500
   * - che_doppler
     - 6,437
     - 3,500
   * - che_pilot_extract (with its phasor table)
     - 3,686
     - 4,500
   * - che_traj_store
     - 1,265
     - 3,000
   * - che_ring_node
     - 644
     - 3,000
   * - che_order_select
     - 11
     - 300

TAPS 4 saves about 5,600 cells and TAPS 8 adds about 5,300, so no setting comes near 36,000.
TAPS 4 also breaks the fit's catch-up at Dx = 6: with only columns 0 and 1 deferred, column 2 is
due at S+27 while its weight set is ready at about S+28, and the fit's check fires in the unit
bench. We keep TAPS at 6, the planned value, and list the size as open. The size check of the
locked limits (1.5 times 72,000 cells) passes.

The excess comes from the fit and the interpolator, whose products were split into halves with
their own adders and registers to fit a stage, and from the fit's weight engine (three radix-4
dividers and two 17 x 31 multipliers to give a weight set every 6 cycles). Both units are being
restructured for timing, which also removes most of the duplicated registers.
