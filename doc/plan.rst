Hagen-CHE plan and specification
================================

Hagen-CHE estimates the channel of both antenna branches of a DVB-T2 mobile
demodulator, one carrier per cycle, from the scattered and continual pilots of
each OFDM symbol. It is one flat partition, ``hagen_che``, in sky130hd, clocked
by ``core_clk`` at 91.43 MHz (10.937 ns) with a register ring on ``ring_clk`` at
27 MHz (37.037 ns). Nine SRAM macros hold the pilot history, the previous
symbol's continual pilots and the interpolation coefficients.

The ports, the ring protocol, the register map and the outcome of every
conflict are in the Hagen-CHE interface. This note
defines the arithmetic exactly, so that the reference model in ``model/`` and
the RTL agree bit for bit, and derives the pipeline, the memories, the clocks
and the floorplan.

Symbols and modes
-----------------

A symbol starts with a sample that has ``in_valid`` and ``in_symbol_start``
both high. ``in_mode`` is read in that cycle only.

.. list-table:: in_mode fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - [2:0]
     - FFT size
     - 0 = 1K, 1 = 2K, 2 = 4K, 3 = 8K, 4 = 16K, 5 = 32K, 6 and 7 reserved
   * - [5:3]
     - pilot pattern
     - 0 to 7 = PP1 to PP8
   * - [6]
     - extended carriers
     - 1 = extended carrier mode
   * - [7]
     - frame PN chip
     - pn of this symbol
   * - [9:8]
     - symbol type
     - 0 = data, 1 = P2, 2 = frame closing, 3 reserved
   * - [15:10]
     - symbol index
     - index l in the T2 frame, modulo 64

.. list-table:: Carriers and pilot patterns
   :header-rows: 1

   * - FFT
     - Kmax normal
     - Kmax extended
     - PRBS offset
   * - 1K
     - 852
     - not supported
     - 0
   * - 2K
     - 1704
     - not supported
     - 0
   * - 4K
     - 3408
     - not supported
     - 0
   * - 8K
     - 6816
     - 6912
     - 48 in normal mode, 0 in extended mode

.. list-table::
   :header-rows: 1

   * - pattern
     - PP1
     - PP2
     - PP3
     - PP4
     - PP5
     - PP6
     - PP7
     - PP8
   * - Dx
     - 3
     - 6
     - 6
     - 12
     - 12
     - 24
     - 24
     - 6
   * - Dy
     - 4
     - 2
     - 4
     - 2
     - 4
     - 2
     - 4
     - 16
   * - boost A
     - 4/3
     - 4/3
     - 7/4
     - 7/4
     - 7/3
     - 7/3
     - 7/3
     - 7/3

A mode is supported when the FFT size is 1K, 2K, 4K or 8K, the symbol type is
not 3, extended carriers are used only with 8K, Dx is at least 12 in 8K and
at least 6 otherwise, and Kmax is a multiple of Dx. This excludes PP1
everywhere and PP6 and PP7 in 1K. A supported symbol carries carriers 0 to
Kmax, each as a branch 0 sample followed by a branch 1 sample, carriers
ascending. An unsupported symbol is ignored as the interface specification
states.

Pilot columns
-------------

Column c is carrier k = c*Dx, for c = 0 to Cmax = Kmax/Dx, so there are at
most 577 columns. Column c spans carriers c*Dx to c*Dx+Dx-1 for the frequency
interpolator, and column Cmax spans Kmax alone.

Interior column c belongs to phase p = c mod Dy, except in 8K extended
carrier mode, where p = (c - 48/Dx) mod Dy. In a data symbol with index l,
an interior column carries a scattered pilot when its phase equals l mod Dy,
and all columns of a phase share their observation times. The two edge
columns 0 and Cmax carry a pilot in every data symbol. P2 and frame-closing
symbols are estimated like data symbols but add no observation.

The extended-mode phase follows ETSI EN 302 755 (section on scattered pilot
locations), which places a pilot where (k - Kext) mod (Dx*Dy) equals
Dx*(l mod Dy), with Kext = 48 in 8K. Of the supported 8K patterns only PP7
moves, because 48/Dx = 2 is not a multiple of Dy = 4 there. In PP4, PP5 and
PP6 the offset 48/Dx is a multiple of Dy, and normal-carrier modes have no
offset.

.. list-table:: Scattered pilots in 8K extended mode
   :header-rows: 1

   * - pattern
     - l mod Dy
     - first scattered pilots, carriers (columns)
   * - PP7
     - 0
     - 48, 144, 240 (2, 6, 10)
   * - PP7
     - 2
     - 0, 96, 192 (0, 4, 8)
   * - PP5
     - 0
     - 0, 48, 96 (0, 4, 8)

Reference sequence
------------------

The pilot sign comes from the reference sequence of ETSI EN 302 755 (section
on the reference sequence for pilots). The PRBS w is an 11-bit Fibonacci
register x[1..11], all ones at the start of a symbol. Each step outputs
x[11], then shifts x[i+1] = x[i] and loads x[1] = x[11] xor x[9], which is
the generator x^11 + x^2 + 1. Output number n (counting from 0) belongs to
carrier k = n - offset, where the offset is 48 in normal-carrier 8K and 0
otherwise, because the sequence is defined over the extended carrier range.
The first eleven outputs are ones and the next eleven are
0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1.

The pilot bit of carrier k in a symbol is r = w(k + offset) xor pn, with pn
from ``in_mode[7]``, and the pilot is transmitted as A*(1 - 2r) on the real
axis. Scattered, edge and continual pilots all use this bit.

Centring rotation
-----------------

The centring delay d (10 bits, a ring register) rotates the channel so that
its impulse response is centred, which makes it smooth across carriers. The
rotation of carrier k is the angle index phi(k) = (k*d) mod 1024 in units of
2*pi/1024.

The phasor table gives C(phi) = round(1024*cos(2*pi*phi/1024)) and
S(phi) = round(1024*sin(2*pi*phi/1024)), rounded to nearest with halves away
from zero, as 12-bit signed values. ``scripts/gen_phasor_rom.py`` writes the
RTL table from this formula.

A stored observation o = (oi, oq) is rotated by the angle index a with
C = C(a) and S = S(a):

* oi' = sat16((oi*C - oq*S + 512) >>> 10)
* oq' = sat16((oi*S + oq*C + 512) >>> 10)

Halves round up, and sat16 saturates to -32768..32767. The largest phasor of
the table has a gain of 1.0006, so an observation stays below 24,200 in
magnitude even after a rotation in every one of the 63 symbols it can live.
Saturation therefore only acts on words that hold no valid observation.

Pilot extractor
---------------

For each scattered or edge pilot sample y = (yi, yq) at column carrier k, the
pilot sign is folded into the phasor, so one complex multiply strips the sign
and applies the centring rotation. With phi' = (k*d + 512*r) mod 1024,
C = C(phi') and S = S(phi'):

* oi = (yi*C - yq*S + 64) >>> 7
* oq = (yi*S + yq*C + 64) >>> 7

Here >>> is an arithmetic shift (floor). The observation o = (oi, oq) is
16-bit signed and carries the channel times A, scaled by 8 against the input
LSB. Its magnitude stays below 23,200, so it never overflows. The delay d is
the symbol's own, which in a sweep symbol is still the old one (see
Centring sweep).

Trajectory store and phase records
----------------------------------

Seven banks of 512 words hold three observations (slots 0 to 2) per column
and branch. The word is {oi[15:0], oq[15:0]}. Slot s of column c and branch b
is entry n = 3*(2*c + b) + s, in bank n mod 7 at address n div 7. The three
slots of one column and branch are therefore in three different banks and
are read in one cycle.

The fit keeps a record for each column phase p = 0 to 15, as defined in
the section Pilot columns, and one for each edge column (E0 for column 0, E1
for column Cmax). In 8K extended PP7, interior column c therefore uses the
record of phase (c - 2) mod 4. A record holds the newest slot
(0 to 2), the valid count (0 to 3) and the symbol time of each slot (8 bits).

The symbol time t is an 8-bit counter that advances at every accepted symbol
start, supported or not. Ages are (t - t_slot) mod 256. A slot is valid when
it is among the valid-count newest slots and its age is 63 or less. A run of
192 or more symbols without a data symbol is outside the supported streams,
because ages would wrap.

In a data symbol the new observation of every pilot column is written to slot
(newest + 1) mod 3 of its record, which is the oldest or an unused slot. At
the end of the symbol the records of the pilot phase (l mod Dy), E0 and E1
take newest = (newest + 1) mod 3, that slot's time = t and
valid count = min(valid count + 1, 3). Other records are unchanged.

A restart empties every record (valid count 0, newest 2, so that the first
write goes to slot 0) and breaks the Doppler pairing. A symbol starts with a
restart when it is the first accepted symbol after a core reset, when the
previous accepted symbol was unsupported or had a stream error, or when
``in_mode[6:0]`` differs from the previous supported symbol's. Stored words
are kept but never used again. A new centring delay alone does not restart
the history, which is rotated to it instead.

Centring sweep
--------------

The stored observations are kept centred with the delay under which they
were taken. When a symbol without a restart starts with a CENTRING value
d_new that differs from that delay d_old, the symbol is a sweep symbol:

* It is estimated entirely with d_old, which its settings keep, both in the
  pilot extractor and in the de-rotation of its estimates.
* Every stored word of every column 0 to Cmax (edge columns included), both
  branches and all three slots is rotated by a = (k*(d_new - d_old)) mod
  1024 as defined in Centring rotation, with k = c*Dx the carrier of the
  column. The rotation of a column and branch follows the fit's read of it
  and the write of its new observation in this symbol, so the observation
  written in the sweep symbol is rotated as well.
* From the next symbol start the stored words are centred with d_new, and
  that symbol takes d_new without a restart. Records, symbol times and valid
  counts are not touched by the sweep.

Only the value held at a symbol start counts. A CENTRING write that reaches
the core during a sweep symbol waits, so the next symbol uses d_new and is
itself a sweep symbol towards the later value. A symbol that restarts takes
the register's delay at once and sweeps nothing, as before. A mode change,
an unsupported symbol, a stream error or a core reset during or right after a
sweep symbol therefore leads to a restart, and any part of the sweep that is
left is dropped, since that history is never used again. P2 and
frame-closing symbols read every column as data symbols do, so they can be
sweep symbols. Words that hold no valid observation are rotated too and stay
invalid.

The model rotates a column and branch right after its fit in the sweep
symbol. The RTL rotates it later, but always after that fit and before the
column is read in the next symbol, so both give the same words.

The continual pilots in the Doppler memory are stored as x = y*(1 - 2r),
without the centring rotation, so the lag-one correlation does not depend on
the delay. A sweep symbol has no restart, so it pairs with the symbol before
it and the next symbol pairs with it.

We rotate one word at a time in entry order. Each entry is read from its
bank, passes a shared complex multiplier in two cycles and is written back to
the same address, five cycles from read to write-back. The sweep uses only
cycles in which the banks are otherwise idle, with no live read and no queued
write of a new observation, and it waits while the first columns of a symbol
are replayed, so it never delays the fit. A read and a write-back of the
sweep can share such a cycle, because at most five entries are between read
and write-back and the two are therefore always in different banks. An entry
is read only after the fit has read its column and branch in this symbol and
the write queue has drained.

The bank budget is tightest at Dx = 6 with ``in_valid`` high in every cycle,
where a column takes 12 cycles:

.. list-table:: Bank cycles per column at Dx = 6
   :header-rows: 1

   * - use
     - cycles
   * - live reads, one per branch, three banks each
     - 2
   * - queued writes of the two new observations (pilot columns only)
     - 2
   * - idle cycles left for the sweep
     - at least 8
   * - sweep reads, one per entry, one bank each
     - 6
   * - sweep write-backs, one per entry, one bank each
     - 6

The reads and write-backs of a column overlap in pairs, and with five
entries in flight the sweep completes five entries in every six idle cycles
of a long run. Counted cycle by cycle, with the live reads in cycles 0 and 1
of each column and the queued writes in cycles 3 and 4, the sweep completes
7 entries per column against the 6 needed, even if every column were a pilot
column. Pilot columns are at most every other column (Dy of 2 or more),
which gives 8. The margin works off the first columns, which are fitted late
when their weights are ready. Gaps in ``in_valid`` lengthen a column without
adding bank work, and at Dx = 12 or 24 a column takes 24 or 48 cycles for
the same work.

At the end of a sweep symbol the sweep trails the fit's last read by the
five-cycle pipeline and the entries still waiting. What is left then waits
for the replays of the next symbol, so the sweep ends early in that symbol.
The next symbol reads column Cmax only at its end, and its first columns were
swept long before. When the next symbol is a sweep symbol too,
its sweep starts once the earlier one has ended. The sweep adds no stage to
the estimate path, so the latency stays at 14 cycles.

Trajectory fit
--------------

For each column and branch of a symbol, the fit gives the channel value and
its slope per symbol at the current symbol time. Its points are the new
observation (point 0, age 0, present for a pilot column of a data symbol)
followed by the valid slots, newest first (points 1 to 3). Let m be the
number of points and a_j their ages.

The fit order (0 linear, 1 quadratic) is fixed for the symbol by the order
selector. The weights come from the ages alone:

* Quadratic, order 1 and m of 3 or more: the curve through the three newest
  points, with ages a0 < a1 < a2. D = (a1-a0)*(a2-a0)*(a2-a1). The value
  numerators are a1*a2*(a2-a1), -a0*a2*(a2-a0) and a0*a1*(a1-a0). The slope
  numerators are (a1+a2)*(a2-a1), -(a0+a2)*(a2-a0) and (a0+a1)*(a1-a0). A
  fourth point gets weight 0.
* Linear, order 0 with m of 2 or more, or order 1 with m = 2: the least
  squares line over all m points. With S1 = sum of a_j and S2 = sum of a_j^2,
  D = m*S2 - S1^2, the value numerator of point j is S2 - S1*a_j and its
  slope numerator is S1 - m*a_j.
* One point: D = 1, value numerator 1, slope numerator 0.
* No point: every weight is 0.

With three points a quadratic least-squares fit is the curve through them.
With four points we take the three newest, since the four-point quadratic
least-squares solution would cost about 40 wide products per column. The
oldest slot then serves the linear fit only.

The boost 1/A is folded into one reciprocal per column, R = floor(P_A / D),
with P_A = 1610612736 for PP2, 1227133513 for PP3 and PP4, and 920350135 for
PP5 to PP8 (round(2^31/A)). D is at most 63,504 in both orders. Each weight
is w = sat16((num*R + 2^18) >>> 19), a signed 16-bit value with 12 fraction
bits, saturated to -32768..32767.

The fit sums exactly, for I and Q separately, with invalid points contributing
zero:

* value accumulator = sum over points of w_value(j) * o_j
* slope accumulator = sum over points of w_slope(j) * o_j

The base format stage truncates. The column value is H = acc[27:12] and the
slope is G = acc[27:12] of the slope accumulator, both 16-bit signed with the
scale of the observations. The upper bits are dropped, so an out-of-range sum
wraps. ECO 2 changes only this stage (see Late changes).

Frequency interpolator
----------------------

The estimate of carrier k, branch b, in a symbol is built from the fitted
columns of that branch. With c = floor(k/Dx) and phase m = k - c*Dx, the
coefficient slot is m when m <= Dx/2, and Dx - m with the taps mirrored
otherwise. Column indices are clamped to 0..Cmax, so the window never leaves
the symbol.

* value, not mirrored: sum over t = 0..TAPS-1 of g_t * H(c - TAPS/2 + 1 + t)
* value, mirrored: sum over t of g_t * H(c + TAPS/2 - t)
* slope, not mirrored: q_0 * G(c) + q_1 * G(c + 1)
* slope, mirrored: q_0 * G(c + 1) + q_1 * G(c)

The coefficients of class cl and slot s are the 128 bits {w3, w2, w1, w0} of
coefficient words cl*64 + s*4 + 0..3. Value tap g_t is the signed 12-bit field
at bits [12t+11:12t] and slope tap q_u at bits [12(TAPS+u)+11:12(TAPS+u)].
A coefficient of 1024 is a gain of one. The class is the symbol's
coefficient class.

The sums are rounded and saturated to 16 bits, Hw = sat16((acc + 512) >>> 10)
and Gw = sat16((acc + 512) >>> 10). The centring rotation is then taken off
with the phasor of phi(k) = (k*d) mod 1024, C = C(phi), S = S(phi):

* est_h_i = sat12((Hw_i*C + Hw_q*S + 4096) >>> 13)
* est_h_q = sat12((Hw_q*C - Hw_i*S + 4096) >>> 13)
* est_slope_i and est_slope_q: the same with Gw, saturated to 10 bits

The estimate therefore has the scale of the input samples. Each estimate
also carries est_carrier = k, est_branch = b and the symbol's fit order, ICI
order and Doppler class.

TAPS is 6. It may be 6 or 8 and must be even, so that the window is
centred on the span and the phases mirror about Dx/2. TAPS 4 leaves only two
columns before column TAPS/2, too few for the fit to catch up at Dx = 6.

Output order and timing
-----------------------

Span c holds the estimates of carriers c*Dx to c*Dx+Dx-1 (Kmax alone for
span Cmax), both branches interleaved: carrier c*Dx branch 0, then branch 1,
then the next carrier. Its window reaches column c + TAPS/2, so span c is
complete when column min(c + TAPS/2, Cmax) has been fitted for both branches.
We call that column its completing column. Column Cmax completes the last
TAPS/2 + 1 spans, which leave back to back as the symbol's tail of
2*(TAPS/2*Dx + 1) estimates.

A column has entered when its branch 1 sample is on in_ (valid high). The
first estimate of every span is on est_ exactly 14 cycles after the cycle in
which its completing column entered, and the rest of the span follows one
per cycle with no gap. This holds with or without gaps in in_valid, and it
holds for every span of every supported symbol.

Because the latency is constant and a symbol's spans complete at least 2*Dx
input cycles apart, spans never overlap inside a symbol.

Across a symbol start, let the last sample of the previous symbol (column
Cmax, branch 1) be on in_ in cycle T, and the first sample of the next
symbol in cycle S. The tail of the previous symbol then leaves in cycles
T + 14 to T + 14 + 2*(TAPS/2*Dx_old + 1) - 1 = T + TAPS*Dx_old + 15. Span 0
of the next symbol completes with column TAPS/2, whose branch 1 sample is
sample TAPS*Dx_new + 1 of the symbol (counting from 0), so its first
estimate is due in cycle S + TAPS*Dx_new + 15 at the earliest. The two never
meet when

* S - T - 1 >= TAPS*(Dx_old - Dx_new)

that is, when the source leaves at least TAPS*(Dx_old - Dx_new) cycles with
in_valid low between the two symbols. Gaps in the new symbol before its
column TAPS/2 add to this margin. When Dx does not shrink no gap is needed,
so back-to-back 8K extended PP7 symbols leave no idle output cycle. From 8K
PP7 to 8K PP5 at TAPS 6 the gap is 6*(24 - 12) = 72 cycles. With a shorter
gap, span 0 of the new symbol falls due while the tail is leaving, and the
tail is cut as the interface specification states.

Symbol settings
---------------

Each accepted symbol takes these settings in the cycle of its
``in_symbol_start``: the mode fields, the centring delay, the coefficient
class, the fit and ICI orders, the Doppler class, the continual-pilot table
valid bit and the Doppler boundaries. The ring values used are those held by
the core in that cycle. Every unit keeps current and next settings and
switches when the symbol tag of the sample that it is working on changes, so
the tail of one symbol is finished with that symbol's settings while the
next symbol enters.

The centring delay is the exception. A symbol that restarts takes the CENTRING
value held in that cycle. Any other symbol takes the delay of the stored
history, and if CENTRING differs from it, the symbol is a sweep symbol
towards that value (see Centring sweep).

Doppler estimator
-----------------

The continual-pilot table lists up to 96 carrier positions, two per word in
Doppler memory words 0 to 47: entry e is bits [12:0] of word e/2 for even e
and bits [28:16] for odd e. The list ends at the first entry that is not at
least 3 above the previous one, or that is above Kmax - 16. Pilots in the
last 16 carriers are never used, so that the class is ready before the next
symbol can start.

For a listed pilot of a data symbol, with the table valid, each branch
sample gives x = y*(1 - 2r) as 13-bit signed I and Q. It is written to word
64 + 2e + b as {sign-extended xi[15:0], xq[15:0]} for the next symbol. When
the symbol pairs (see below) the previous symbol's word p is read first, and

* Re += xi*pi + xq*pq
* Im += xq*pi - xi*pq
* P  += xi*xi + xq*xq

in exact signed accumulators that start at zero with each symbol.

A symbol pairs when it and the previous accepted symbol are both data
symbols, the table is valid for both, and the symbol has no restart. At the
end of a pairing symbol with P > 0, mag = max(|Re|, |Im|) + (min(|Re|,
|Im|) >> 1) and rho = min(255, floor(256*mag/P)). The new class is the count
of boundaries B0 to B6 (ring registers) with rho < Bj. Otherwise the class
is unchanged. The class is decided at the end of symbol l and used for
symbol l+1. It resets to 0. A symbol cut by an early symbol start never
changes the class, because the decision takes effect with the symbol's last
sample.

Order selector
--------------

At each accepted symbol start the fit order is 1 when the class is at least
the fit threshold and the ICI order is 1 when the class is at least the ICI
threshold (both 3-bit ring registers). The orders hold for the whole symbol.
ECO 1 adds hysteresis (see Late changes).

Pipeline and latency
--------------------

Cycle T is the cycle in which the completing column's branch 1 sample is on
in_. The plan allots the stages below to reach the first estimate in cycle
T + 14.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - T
     - sample on in_, captured by the input register
   * - T+1
     - column match, pilot bit, bank addresses, rotation multiply starts
   * - T+2
     - SRAM read (data after the falling edge, registered beside the macro), rotation ends
   * - T+3, T+4
     - fit multiply and sum
   * - T+5
     - fit format
   * - T+6
     - transfer into the interpolator's window
   * - T+7 to T+9
     - Wiener multiply, sum and rounding
   * - T+10, T+11
     - de-rotation
   * - T+12, T+13
     - output register and a transfer stage toward the east edge
   * - T+14
     - first estimate on est_

The fit's multiply and sum (T+3, T+4) forms each of its four accumulators
(value I and Q, slope I and Q) as 32 radix-4 Booth rows of four 16 x 16
products, reduces them by six carry-save levels into four held rows, and
in the second cycle by two more levels and a 34-bit prefix adder. The
operand registers in front of it hold the Booth digits of the weights and the
samples once for each accumulator (1,024 flops), not once for each weight
kind and sample (512), so that each register drives the rows of one
accumulator. With the shared copies a sample bit fed 32 row selects in two
arrays, and its buffer tree took about 2.3 ns of the 0.761 ns setup miss of
run r12. A split of seven and one levels was placed beside it (run r14) and
gave no clear gain (0.30 ns against 0.19 ns at placement, at another thread
count), so the split stays at six and two.

The weights of the next column are computed while the current one passes.
There are at least 12 cycles a column (Dx of 6 and two branches), and the
weight engine must give one set in at most 6 cycles. The first TAPS/2
columns of a symbol complete no span, so their fit may wait for the weights
of the new symbol, and the fit catches up before column TAPS/2.

Throughput is one sample per cycle in and one estimate per cycle out. An 8K
extended symbol with Dx = 24 has 6913 carriers, 13,826 samples in and
13,826 estimates out, so it clears in 13,826 + 14 + 2*(TAPS/2*24 + 1) - 2
cycles from its first sample to its last estimate when symbols follow back to
back. That is 13,984 cycles at TAPS 6 and 14,032 at TAPS 8. The limit of
14,000 applies to TAPS 6.

Unit interfaces
---------------

The top ``hagen_che`` instantiates the units below. Instance names matter to
the floorplan script.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contains
   * - u_pilot_extract
     - che_pilot_extract
     - input register, symbol control and settings, PRBS, column match, phasor and rotation
   * - u_traj_store
     - che_traj_store
     - banks u_bank0 to u_bank6 (che_sram_512x32), addresses, deferred writes
   * - u_traj_fit
     - che_traj_fit
     - phase records, weight engine, multiply and sum, format
   * - u_doppler
     - che_doppler
     - memory u_mem (che_sram_256x32), correlation, class
   * - u_order_select
     - che_order_select
     - orders from class and thresholds
   * - u_freq_interp
     - che_freq_interp
     - memory u_coef (che_sram_256x32), window, Wiener filter, de-rotation, output scheduler
   * - u_ring_node
     - che_ring_node
     - ring framing, register map, transfers to and from the core
   * - u_core_reset, u_ring_reset, u_core_reset_in_ring, u_ring_reset_in_core
     - che_reset_sync
     - each reset released in its own domain and in the other one

The fit delivers each column and branch to the interpolator on a stream
(valid, symbol tag, branch, column, H and G for I and Q). For a column of
index TAPS/2 or more, the fit output of the sample that was on in_ in cycle
T is valid in cycle T + 7. Earlier columns of a symbol may come later, but in
order and before column TAPS/2. The symbol control broadcasts each accepted
symbol's settings with its tag, and a unit keeps at most two symbols'
settings, since a symbol lasts at least 1,706 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - ports used
     - content
   * - trajectory banks
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 7
     - port 0
     - 3,462 of 3,584 words at 8K extended Dx 12
   * - Doppler memory
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - port 0
     - table words 0 to 47, previous pilots at 64 to 255
   * - coefficient memory
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - both
     - 4 classes x 16 slots x 4 words

Port 0 of a bank serves two reads per column (the three slots of each branch
in one cycle each) and two deferred writes of the new observations, so 8 of
every 12 cycles are free at Dx = 6. The Doppler memory needs one table read
per two pilots and a read and a write per pilot sample, which the 3-carrier
spacing of the table allows (6 cycles a pilot). The coefficient memory is
read on both ports while estimates leave, and a phase serves the two
estimates of one carrier. At TAPS = 6 a phase needs 3 words, so port 0 is
free in every other output cycle. Ring writes to the coefficient and Doppler
memories are applied on port 0 in a free cycle.

Unused macro inputs (port 1 of eight macros) are tied by tie cells placed
beside their pins. The constant-low port-1 inputs of a macro share one tie
cell, and so do the constant-high ones, so that each macro has two tie nets
on port 1 rather than one for each pin; port-1 clocks stay on the clock
tree, since an unclocked macro clock pin fails the timer's setup check. Every SRAM view is typical only, so its timing carries a
10% derate, and figures that rest on it are estimates.

Clocks, resets and modes
------------------------

``core_clk`` clocks the datapath and the SRAMs. ``ring_clk`` clocks the ring
node only and is asynchronous to ``core_clk``. Every crossing is a qualified
transfer: held data with a toggle through a two-flop synchronizer (che_sync),
acknowledged back. Each reset asserts asynchronously, is released in its own
domain by che_reset_sync and is also synchronized into the other domain, so
that both ends of every transfer are cleared together.

Both resets follow one rule. A register that takes data or an enable, through
logic, from a register that a reset clears must see that reset enter at an
edge of its own clock, or must not depend on it. Otherwise the reset reaches
its flops through logic of unequal depth between two edges, and one edge takes
part of the old and part of the new value. che_reset_sync therefore also gives
an entry copy, asserted at the first clock edge after the reset falls and
released with the synchronizer. The ring node takes only entry copies, for
both ends of each transfer, the register map and every other ring register.
Only the ring output registers keep the asynchronous entry, since nothing in
the block reads them. The held memory write, the held register image and the
status snapshot have no reset. They load only when a transfer starts on a link
whose ends are both out of reset, and the other domain reads them only for a
toggle that it has seen. A transfer in flight when either reset asserts is
therefore applied whole or dropped. The core takes its settings from the held
image and never from the map registers, which the ring reset clears while the
core may be sampling.

The core keeps a map-needed level. A core reset sets it, and only the
arrival of the whole register map clears it. The level reaches the ring
domain through a two-flop synchronizer that only the core reset clears, so
a ring reset never changes what the ring node sees of it. Whenever the ring
node sees the level set, no transfer is running and the core reset is
released in the ring domain, it sends the whole map. It never sends the map
while the level is clear, because that would replace the settings of a
running core with the ring's reset values. After a reset of either side the
node waits two ring_clk cycles before it sends the map. A map taken by the
core just before a ring reset has then come through the synchronizer, even
when its first stage resolved late. STATUS.CORE_RESET is set while the
synchronized level is set and the node has not yet seen the map
acknowledged.

The level gives these outcomes:

* Core reset released before the ring reset. The core waits with the level
  set. When its own reset is released, the ring node sends the map, with the
  ring's reset values.
* Ring reset released before the core reset. Writes are refused while
  CORE_RESET is set. The node sends the map once the core reset is released
  in the ring domain.
* Ring reset during the map transfer. The transfer is cleared on both sides.
  If the core had not taken the map, the level is still set and the node
  sends the map again after the ring reset. If it had, the level is clear,
  nothing is sent, and the core runs on with the map it took.
* Ring reset alone while the core runs. The level is clear, so the core
  keeps its settings.

A core reset must never corrupt an SRAM word, in particular the ring-loaded
continual-pilot table and coefficients. Every SRAM input pin therefore
changes only just after a core_clk rising edge, in reset entry too. The
core reset synchronizer gives a second reset, registered at the first
core_clk edge after the core reset asserts and released one cycle after the
first one. It is taken from the synchronizer's second stage, because the
first stage of a synchronizer feeds only the second.
From that edge it holds the chip select of every port in use inactive, and it
is the only reset of the flops that drive SRAM address, data, mask, write
enable and chip select pins. The access at the first edge after the
assertion is therefore still a complete one, and no pin changes between
edges. Note that a ring write to the coefficient or Doppler memory that
has reached its port by then is applied, although RESET_ERR reports it as
lost. In scan_mode this reset also comes straight from core_rst_n.

Each clock has one tree from a root buffer on the row nearest its pin: for
core_clk, whose pin lies in a north gap without rows, that is the channel's
top row below the gap, 440 um from the pin. The tree builder moves the root
buffer to the centre of its tree (runs r15 and r16: 1,080 um from the pin,
1.54 ns of slew at its input at ss in r16), so the tree stage puts it back on
its row once the tree is built (from commit 4169c0d, not yet in a run). The SRAM clock
pins are taken off the clock net before the tree is built and join the
nearest register leaf afterwards, so that every SRAM is clocked with the
registers that drive its address and data. Left to the tree builder, they
got a tree of their own that was balanced against the registers by
estimate. In run r14 one leaf of it reached the port-0 clock pins of banks
5 and 6 and the port-1 pins of banks 4 and 5 on the core's south edge,
650 um away. Routed, and with 20 antenna diodes, that leaf took 1.86 ns at
ss, the banks were clocked 2.4 ns after their address registers, and hold
failed by 0.517 ns at sign-off. Port-1 clock pins that face a core edge lie
up to 730 um from any leaf, so each is driven by a clkbuf_8 of its own placed
beside its leaf's buffer, and the long wire loads no register's clock.

In mode ``shift`` both clocks run at 25 MHz with scan_en and scan_mode high.
In scan_mode the reset synchronizers pass the reset port through, and the
clock gates (sky130_fd_sc_hd__sdlclkp through che_clock_gate) are opened by
scan_en. Every flop is a scan flop. Chains 0 to 7 hold the core flops,
balanced and stitched by location, and chain 8 holds the ring flops, so no
chain crosses a domain and no lockup latch is needed. No chain ends on a
synchronizer's first stage.

Floorplan
---------

The outline is a 2:1 rectangle, long axis east-west, with the core 10 um
inside the die. Utilization is the standard-cell area (taps included, fill
and decap excluded) over the core less the macros and their 10 um halos, and
it is 44% on the routed design. The outline is fixed at RTL freeze from the
routed cell area of the first full pass.

The north band holds the Doppler memory (R90, north-west corner, data pins
east, 26 um off the west core edge), a 90 um gap, and banks TS0 to TS2 (R0,
pins facing the channel) with 40 um gaps. The south band holds TS3 to TS6 in two facing pairs (TS3 and TS5
in MYR90, TS4 and TS6 in R270) around shared vertical slots of 110 um, with a
90 um gap between the pairs and a 70 um gap west of TS3, and the coefficient memory raised off the
south-east edge. The main channel,
about 210 um high, runs west to east and holds the pipeline in data-flow
order, with the fit at its middle. The carrier input pins are on the west
edge at the channel mouth, the estimate pins on the east edge, and the clock,
reset, ring and scan pins on the north edge.

The slots and the gap between the pairs are wide enough to keep their rows.
A gap narrower than one and a half stripe pitches between halos loses its
rows and taps, and with 80 um slots run r11 had to register bank read data at
the slot's channel end, 400 um from the pins, where the slot overflowed in
global routing and setup failed by 1.07 ns. At 110 um each bank's read
registers stand in a 20 um strip in front of its data pins, and 50 um of the
slot is left for the wires to the channel. The 90 um gap gives rows beside
the port 1 pins of TS4 and TS5.

The unused port 1 inputs are tied locally. Each group of neighbouring pins
of one polarity on one macro edge gets a tie cell of its own, held in the
nearest rows: straight out from the pins where their edge faces rows, else
round the nearest corner that has rows. Port 1 pins on an edge flush with the
core, or facing a north gap (too narrow for rows), reach their tie round the
macro's corner, at most about 110 um along the edge, and no tie net runs
along a core margin. A port 1 clock pin far from the clock tree gets a clock
buffer of its own at the same place. The Doppler memory stands 26 um off the
west edge (10 um of halo and 16 um of rows with taps), so that its west and
north port 1 pins have rows round the near corner. From run r14 to run r20
the port 1 pins of a macro shared one tie net of each polarity, placed where
the net was shortest, and a buffer drove it where it ran far. Those nets and
the Doppler memory's port 1 clock net ran along the west and north margins,
and gave all 331 overflowing gcells of run r20's global route, about 130 of
its first detailed route's 215 violations and four of its five antenna nets.
Global routing holds back one gcell round each macro. With two, the margins
between the bands and the die edge had no capacity at all.

The write-data bus reaches every bank, and so both slots of the south band, whose Steiner tree crosses banks 4 and 5: from run r16 each slot
gets a buffer of its own at its mouth before global placement, so that the
bus stays in the main channel (without it, the timing-driven placement's
buffers landed in the gap between banks 4 and 5 and drove 88 wires across
bank 4). TS3's port-1 pins face the west edge, and from run r16 the south
band starts 70 um east of the core edge, which leaves 60 um of rows (one and
a half stripe pitches) beside them. Flush with the edge, TS3's port-1 clock
net had only the 10 um margin, and in run r15 the router took it across the
macro: 30 shorts against TS3, one of which LVS read as a short to VDD.

The sizes follow from the macros. A bank is 683.1 x 416.5 um and the
Doppler and coefficient memories 479.8 x 397.5 um. The north band is
26 + 397.5 + 90 + 3 x 683.1 + 2 x 40 = 2,643 um long, and the core height stacks
the north band (416.5 um), the main channel and the rotated south band
(683.1 um). The die is twice as wide as it is high, so the channel height
sets the whole outline. The macros with their halos take about 2.50 mm2 of
the core whatever the channel, and every um of channel adds about
6,000 um2 of free area.

The outline is fixed from run r16, the first full pass. Its final database
holds 1,050,280 um2 of standard cells and taps (fill, decap and antenna diodes
excluded), which is 45.3% of the 2.319 mm2 of free core that a 450 um channel
gives. At 44% the cells need 2.387 mm2, and a channel of 459 um gives exactly
that: a core of 3,145.48 x 1,561.28 um in a die of 3,166.08 x 1,583.04 um
(MAIN_CHANNEL in flow/flow.mk). The synthesized cell count is about 2.2 times
the planned 36,000, so the planned channel of 210 um would have left about
0.86 mm2, less than the placed cell area.

The RTL is frozen at commit b0dd866. That is cccfddb, the RTL of runs r14
to r27, with the reset entry of Clocks, resets and modes, for which a
failing test called (make reset-race, design review L4). Run r28 takes it
through the flow. The outline above is frozen with it, and
scripts/check_floorplan.py fails on any other die or channel. A later RTL
change needs a reason from a report, a review or a failing test; ECO 1 and
ECO 2 are such changes and come as scripts on the routed database.

The grid has met1 rails and met4 stripes, which are the block's supply pins.
The top's met5 straps cross the met4 stripes, and the static drop limit is
3% per rail with 5 mW per SRAM.

Late changes
------------

Two functional changes came after the netlist freeze. Each is built as a
script on the routed database of the revision before it, so the frozen RTL
and flow still rebuild the base. Revision eco1 is the base with ECO 1, and
revision eco2 is eco1 with ECO 2. Neither change adds a pipeline stage, so
the latency stays at 14 cycles, and neither adds a port or a register
address.

ECO 1, order hysteresis
~~~~~~~~~~~~~~~~~~~~~~~

The base sets each order from one comparison of the class with its
threshold, so a class that moves around a threshold switches the fit between
linear and quadratic from one symbol to the next. ECO 1 adds hysteresis. The
fit order and the ICI order are selected separately, each with its own
threshold (fit threshold and ICI threshold of ORDER_THRESHOLD) and its own
rise and fall counts.

The orders are evaluated where the base latches them, once at each accepted
symbol start with a supported mode, and hold for the whole symbol. The class
compared is the Doppler class that the symbol takes (the one it reports on
``est_doppler_class``), and the threshold is the one in the symbol's
settings. For one order with threshold t:

* With the order at 0, a symbol with class >= t adds one to the rise count
  and any other symbol clears it. The symbol that brings the rise count to 2
  takes order 1, and the count clears.
* With the order at 1, a symbol with class < t - 1 adds one to the fall
  count and any other symbol clears it, including one with class t - 1. The
  symbol that brings the fall count to 4 takes order 0, and the count
  clears.

The rise count is therefore 0 whenever the order is 1, and the fall count is
0 whenever the order is 0. A symbol with class t - 1 keeps the order and
clears both counts.

Every symbol that the block estimates counts: data, P2 and frame-closing
symbols, symbols that restart, sweep symbols, and a symbol that an early
start cuts later. A symbol whose class is held, because it does not pair,
counts with the held class. A symbol with an unsupported mode takes no
settings and gives no estimate, so it neither advances nor clears a count.
Two symbols at or above the threshold with only unsupported symbols between
them therefore raise the order, although the second one restarts. A symbol
start refused while the core waits for the register map is no symbol at
all.

Resets, restarts and threshold writes act as follows:

* A core reset clears both orders and all four counts. The first symbol
  after a core reset therefore has both orders at 0 whatever the thresholds,
  and so does the second one unless its threshold is 0, since the class is 0
  for the first two symbols.
* A restart (mode change, unsupported symbol, stream error) keeps orders and
  counts, and so does a sweep symbol. A ring reset alone keeps them, as it
  keeps the core's settings.
* A write to ORDER_THRESHOLD takes effect from the next accepted symbol
  start, as every register write does. The counts are kept, and the next
  symbol is compared with the new threshold, so a count begun under the old
  threshold can complete under the new one.

At the ends of the threshold range:

* t = 0: every class is at or above it, so the order rises at the second
  symbol after a core reset and never falls.
* t = 1: no class is below t - 1 = 0, so the order never falls once it has
  risen.
* t = 7: the order rises only after two consecutive symbols with class 7,
  and falls after four consecutive symbols with class 5 or less.

The examples below list the class of each symbol and the orders it takes.
Each row starts from a core reset with the thresholds shown, symbols are
counted from 0, and a bar marks a further core reset. The first two symbols
after a core reset have class 0.

.. list-table:: ECO 1 examples
   :header-rows: 1

   * - fit, ICI threshold
     - classes
     - fit orders
     - ICI orders
     - shows
   * - 3, 5
     - 0 0 3 5 5 1 1 1 2 0 0 0 0
     - 0 0 0 1 1 1 1 1 1 1 1 1 0
     - 0 0 0 0 1 1 1 1 0 0 0 0 0
     - The fit rises at the second symbol at or above 3 (symbol 3), not at
       the first. ICI rises at symbol 4 and falls at the fourth symbol below
       4 (symbol 8). Class 2 at symbol 8 breaks the fit's run of three below
       2, and the fit falls after exactly four more (symbol 12).
   * - 7, 7
     - 0 0 7 6 7 7 5 5 5 6 5 5 5 5
     - 0 0 0 0 0 1 1 1 1 1 1 1 1 0
     - same as fit
     - Class 6 breaks a rise (symbol 3) and a fall (symbol 9).
   * - 1, 0
     - 0 0 1 1 0 0 0 0 0 0
     - 0 0 0 1 1 1 1 1 1 1
     - 0 1 1 1 1 1 1 1 1 1
     - Neither order falls. ICI rises at the second symbol after the
       reset.
   * - 0, 7
     - 0 | 0 0
     - 0 | 0 1
     - 0 | 0 0
     - The core reset clears a rise count of 1.
   * - 3, 5
     - 0 0 3 3 0 | 0 0 0 0
     - 0 0 0 1 1 | 0 0 0 0
     - 0 0 0 0 0 | 0 0 0 0
     - The core reset clears an order of 1 and a fall count of 1.
   * - 3, 5
     - 0 0 4 (unsupported) 4
     - 0 0 0 (none) 1
     - 0 0 0 (none) 0
     - An unsupported symbol neither advances nor clears a count.
   * - 3 then 2, 5
     - 0 0 3 2
     - 0 0 0 1
     - 0 0 0 0
     - ORDER_THRESHOLD is written to fit 2, ICI 5 before the last symbol.
       The rise count of 1 taken at threshold 3 completes at threshold 2.

Each order needs three flip-flops more than the base (a 1-bit rise count and
a 2-bit fall count). They are updated in the same cycle as the order, so
``est_fit_order``, ``est_ici_order`` and the STATUS bits follow the symbol as
in the base.

ECO 2, fit rounding
~~~~~~~~~~~~~~~~~~~

The base format stage truncates and wraps (see Trajectory fit). ECO 2 rounds
half up and saturates each of the four 34-bit accumulators, value I and Q and
slope I and Q:

* H = sat16((acc + 2048) >>> 12) from a value accumulator
* G = sat16((acc + 2048) >>> 12) from a slope accumulator

In bits, r is the signed sum acc[33:12] + acc[11], and the output is r[15:0]
when r lies in -32768..32767, else 32767 for a positive r and -32768 for a
negative one. acc[11] is the rounding bit, and acc[33:28] are the guard
bits that, with acc[27] and the rounding carry, decide saturation. Halves go
toward plus infinity (-2.5 gives -2, +2.5 gives 3). Each point adds at most
2^30 in magnitude (16-bit weight times 16-bit observation), so a sum of four
lies in -4,294,836,224..4,294,967,296 and the rounding add never overflows
the 34 bits.

The table holds for H and G alike, I and Q alike. The fraction is acc/4096.

.. list-table:: ECO 2 format stage
   :header-rows: 1

   * - acc
     - acc/4096
     - base (acc[27:12])
     - ECO 2
   * - 4,294,967,296 (largest sum)
     - 1,048,576
     - 0
     - 32767
   * - 134,217,728
     - 32768
     - -32768
     - 32767
   * - 134,215,680
     - 32767.5
     - 32767
     - 32767
   * - 134,215,679
     - 32767.49976
     - 32767
     - 32767
   * - 10,240
     - 2.5
     - 2
     - 3
   * - 6,144
     - 1.5
     - 1
     - 2
   * - 2,048
     - 0.5
     - 0
     - 1
   * - 2,047
     - 0.49976
     - 0
     - 0
   * - 0
     - 0
     - 0
     - 0
   * - -2,048
     - -0.5
     - -1
     - 0
   * - -2,049
     - -0.50024
     - -1
     - -1
   * - -6,144
     - -1.5
     - -2
     - -1
   * - -10,240
     - -2.5
     - -3
     - -2
   * - -134,217,728
     - -32768
     - -32768
     - -32768
   * - -134,219,776
     - -32768.5
     - 32767
     - -32768
   * - -134,219,777
     - -32768.50024
     - 32767
     - -32768
   * - -4,294,836,224 (smallest sum)
     - -1,048,544
     - 32
     - -32768

The base keeps at least 7.5 ns of setup slack at the slow corner on this
stage for the rounding carry, and the rounding bit and the guard bits of the
four accumulators are kept in flip-flops through synthesis. A netlist check
confirms them in the synthesized, placed and routed databases. The format
registers keep their names, and the fit output is still valid in cycle T + 7.
Everything after the fit is unchanged.

Revisions and sign-off
~~~~~~~~~~~~~~~~~~~~~~

The RTL of revision eco1 is the frozen RTL with ``eco/eco1.patch`` applied,
and that of eco2 has ``eco/eco2.patch`` applied on top, each with the model
and testbench changes of its revision. ``eco/make_patches.sh`` generates both
patches, and ``make eco-sources`` applies them to fresh copies of the
sources in ``build/eco1/src`` and ``build/eco2/src``. Each revision has its
own sign-off configuration (``signoff/hagen_che_eco1.toml`` and
``signoff/hagen_che_eco2.toml``) with the same locked limits and bench goals
as the base, and ``make eco1-function`` and ``make eco2-function`` run its
bench, coverage and mutants on the patched copy. Sign-off reads every path
of a design description from the project's root and runs the bench there,
so a revision is described by ``build/eco1/revision.json`` (or eco2), which
names the files of the copy, and its bench runs take the copy's cases
through ``+cases``.
