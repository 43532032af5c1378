Hagen-CHE interface
===================

Hagen-CHE takes the FFT output of both antenna branches as one stream of
carrier samples and returns one channel estimate per carrier and branch. A
byte-wide register ring on its own clock programs it. This note gives what is
seen at the ports and registers. The arithmetic behind each estimate is in
the Hagen-CHE plan and specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 91.43 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - in_valid
     - in
     - 1
     - core_clk
     - a carrier sample is present
   * - in_i, in_q
     - in
     - 12
     - core_clk
     - FFT output, two's complement
   * - in_branch
     - in
     - 1
     - core_clk
     - antenna branch
   * - in_carrier
     - in
     - 13
     - core_clk
     - carrier index k, 0 to Kmax
   * - in_symbol_start
     - in
     - 1
     - core_clk
     - first sample of a symbol, with in_mode valid
   * - in_mode
     - in
     - 16
     - core_clk
     - symbol mode (plan, Symbols and modes)
   * - est_valid
     - out
     - 1
     - core_clk
     - an estimate is present
   * - est_h_i, est_h_q
     - out
     - 12
     - core_clk
     - channel value, scale of the input samples
   * - est_slope_i, est_slope_q
     - out
     - 10
     - core_clk
     - channel slope per symbol, for ICI correction
   * - est_carrier
     - out
     - 13
     - core_clk
     - carrier index of the estimate
   * - est_branch
     - out
     - 1
     - core_clk
     - branch of the estimate
   * - est_fit_order
     - out
     - 1
     - core_clk
     - 0 linear, 1 quadratic
   * - est_ici_order
     - out
     - 1
     - core_clk
     - ICI-correction order
   * - est_doppler_class
     - out
     - 3
     - core_clk
     - Doppler class used for this symbol
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 27 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in_valid, ring_in_data
     - in
     - 1, 8
     - ring_clk
     - ring bytes from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 8
     - ring_clk
     - ring bytes to the next node
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in mission mode
   * - scan_mode
     - in
     - 1
     -
     - test mode, 0 in mission mode
   * - scan_in, scan_out
     - in, out
     - 9
     -
     - chains 0 to 7 on core_clk, chain 8 on ring_clk

Every output is registered. est_h, est_slope, est_carrier, est_branch and
the order and class outputs are zero while est_valid is low.

Carrier input
-------------

A symbol begins with a sample that has in_valid and in_symbol_start high, and
in_mode is read in that cycle. Each carrier k = 0 to Kmax of the symbol then
comes as a branch 0 sample and a branch 1 sample, in consecutive valid
samples, carriers ascending. in_valid may be low in any cycle, including
between the two samples of a carrier. in_symbol_start, in_mode, in_branch and
in_carrier are ignored while in_valid is low.

The block counts carriers and branches itself and checks in_carrier and
in_branch against its count.

Symbols may follow back to back while Dx stays the same or grows. When a
symbol has a smaller Dx than the symbol before it, the source must leave at
least TAPS*(Dx_old - Dx_new) cycles with in_valid low between the last
sample of the previous symbol and the new in_symbol_start (72 cycles at
TAPS 6 from 8K PP7 to 8K PP5). TAPS is read from INFO. With that gap the
whole tail of the previous symbol leaves and no error is set. The plan
derives the figure (Output order and timing).

Estimate output
---------------

Estimates leave in spans, one estimate per cycle with est_valid high, both
branches interleaved and carriers ascending (plan, Output order and timing).
The first estimate of each span leaves exactly 14 cycles after the cycle in
which its completing column's branch 1 sample was on in_. A supported symbol
gives one estimate for every carrier and branch, 2*(Kmax + 1) in all, in
carrier order, and no estimate is ever repeated. est_valid can be low
between spans.

Ring
----

The ring carries frames of 8 bytes in consecutive ring_clk cycles with
ring_in_valid high. A cycle with ring_in_valid low ends a frame. Every byte leaves the node on ring_out exactly one ring_clk cycle
after it arrived, changed as below.

.. list-table:: Frame
   :header-rows: 1

   * - byte
     - request
     - as forwarded by the addressed node
   * - 0
     - [7] response = 0, [6:0] hop count
     - [7] = 1, hop unchanged
   * - 1
     - [0] 1 = read, 0 = write, [7:1] zero
     - [7] error, [6] taken, [0] as received
   * - 2, 3
     - address, most significant byte first
     - unchanged
   * - 4 to 7
     - write data, most significant byte first
     - read data for a read, unchanged for a write

A node takes a frame whose response bit is 0 and hop count is 0. A frame
with the response bit set passes unchanged, and any other frame passes with
its hop count decreased by one. In a taken frame the node sets the taken bit,
and it sets the error bit for a write when CORE_RESET or WRITE_PENDING is set
as byte 1 passes, because byte 1 leaves before the address is known. Such a
write is rejected or dropped. A frame of more or fewer than 8 bytes is
forwarded with bytes 0 and 1 already marked, and is not executed. Bytes 4 to
7 of such a read carry read data, as far as the frame has them. A frame
executes in the idle cycle after its byte 7.

Register map
------------

Addresses are 16-bit word addresses. Registers are 32 bits, and unused bits
read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - INFO
     - read
     - 0x0000_0006
     - [3:0] TAPS
   * - 0x0001
     - STATUS
     - read
     -
     - see STATUS bits
   * - 0x0002
     - STATUS_CLEAR
     - write
     -
     - [2] OVERRUN, [3] RESET_ERR, [4] STREAM_ERR, [5] MODE_ERR, 1 clears
   * - 0x0010
     - CENTRING
     - read, write
     - 0
     - [9:0] centring delay d, angle step per carrier in 2*pi/1024
   * - 0x0011
     - COEF_CLASS
     - read, write
     - 0
     - [1:0] coefficient class
   * - 0x0012
     - ORDER_THRESHOLD
     - read, write
     - 0x0000_0053
     - [2:0] fit threshold, [6:4] ICI threshold
   * - 0x0013
     - DOPPLER_BOUND0
     - read, write
     - 0xC0E0_F0FA
     - [7:0] B0, [15:8] B1, [23:16] B2, [31:24] B3
   * - 0x0014
     - DOPPLER_BOUND1
     - read, write
     - 0x0040_80A0
     - [7:0] B4, [15:8] B5, [23:16] B6
   * - 0x0015
     - CP_VALID
     - read, write
     - 0
     - [0] continual-pilot table valid
   * - 0x0100 to 0x01FF
     - COEF_MEM
     - write
     -
     - coefficient word at address[7:0]
   * - 0x0200 to 0x022F
     - CP_TABLE
     - write
     -
     - continual-pilot table word at address[5:0]

Reads of STATUS_CLEAR, the memory windows and unknown addresses return 0.
Writes to unknown or read-only addresses are ignored.

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - CORE_RESET
     - the core is in reset or still needs the register map
   * - 1
     - WRITE_PENDING
     - a core-bound write is held and not yet applied
   * - 2
     - OVERRUN
     - sticky, a core-bound write was dropped because one was pending
   * - 3
     - RESET_ERR
     - sticky, a core-bound write was rejected or lost by a core reset
   * - 4
     - STREAM_ERR
     - sticky, the carrier stream broke its protocol
   * - 5
     - MODE_ERR
     - sticky, a symbol had an unsupported mode
   * - [10:8]
     - CLASS
     - Doppler class of the supported symbol that started last (0 after a
       core reset until one starts)
   * - 12
     - FIT_ORDER
     - fit order of the supported symbol that started last (0 after a core
       reset until one starts)
   * - 13
     - ICI_ORDER
     - ICI order of the supported symbol that started last (0 after a core
       reset until one starts)

Bits 4, 5 and 8 to 13 come from the core by a snapshot that is renewed at
least every 5 ring_clk cycles (four core_clk cycles through the acknowledge
synchronizer and three ring_clk cycles through the snapshot synchronizer), so
they lag the core by at most 10 ring_clk cycles.

CORE_RESET clears at most 13 ring_clk cycles after the later of the two reset
releases (three cycles of release synchronizer, two of settling, one to send
the map, two while the core takes it, three through the acknowledge
synchronizer and one of margin at each crossing).

Writes to the core
------------------

Writes to CENTRING, COEF_CLASS, ORDER_THRESHOLD, DOPPLER_BOUND0/1, CP_VALID,
STATUS_CLEAR and the memory windows are core-bound. The ring node holds one
core-bound write at a time. A register write sends the whole register image
to the core, where it becomes the next settings, used from the next accepted
in_symbol_start. CENTRING is the exception. A symbol without a restart keeps
the delay of the stored history while the history is rotated to the new
value, and the new value is used from the symbol after it. A later write
waits the same way, and a symbol that restarts uses the new value at once. A memory write is applied by the core on port 0 in a cycle
that the stream does not use. WRITE_PENDING is set from byte 7 of the frame
until the core has applied the write.

A register or STATUS_CLEAR write is applied, and WRITE_PENDING clears, at
most 5 ring_clk cycles after the idle cycle that ends the frame. A memory
write takes at most 9 at TAPS 6 and 32 at TAPS 8, because it also waits for a
free port 0 cycle: up to 13 core_clk cycles at TAPS 6 and 92 at TAPS 8 when
the load of phases 0 and 1 at a symbol start takes the free cycles.

A STATUS_CLEAR write clears OVERRUN and RESET_ERR at once, and STREAM_ERR and
MODE_ERR when it reaches the core.

The testbench run coef_load sends two coefficient writes to one word back to
back during an estimate burst, and checks that the second comes back with
the error bit, leaves the word as the first wrote it and sets OVERRUN, which
reads 1 until a STATUS_CLEAR with bit 2. The error bit stands for
WRITE_PENDING there, because a STATUS read cannot follow a write closely
enough to find WRITE_PENDING set for certain.

The host loads coefficients into a class that is not in use and then writes
COEF_CLASS. It loads a continual-pilot table with CP_VALID at 0 and then sets
CP_VALID.

Resets
------

core_rst_n and ring_rst_n are asynchronous, active low, and each is released
through a two-flop synchronizer in its own domain and in the other domain.
The ring node and both ends of its transfers see either reset at the first
edge of their own clock after it asserts.

While core_rst_n is active or its release is being synchronized, in_ samples
are ignored and est_valid is low. The core's settings return to their reset
values and its error flags clear. The core then needs the whole register map
again and accepts no in_symbol_start until it has received it. The first
symbol after that starts with a restart, so stored observations are kept
but not used. A core-bound write that the ring node still holds at the first
ring_clk edge after core_rst_n asserts is dropped, or applied already when it
is a memory write that has reached its SRAM port, and RESET_ERR is set. SRAM contents survive a core reset, so the
coefficients and the continual-pilot table need not be loaded again, except
a word whose write was reported lost.

The core reset sets a map-needed level in the core, and only the arrival of
the whole map clears it. The ring node sees the level through a
synchronizer and sends the whole map whenever the level is set, the core
reset is released in the ring domain and no core-bound transfer is running.
This includes the time just after its own reset. After a reset of either
side it first waits two ring_clk cycles, so that the level has settled. It
never sends the map while the level is clear. CORE_RESET reads 1 from the
first ring_clk edge after core_rst_n asserts until the node has seen the map
taken. Core-bound writes are
refused while it is set.

While ring_rst_n is active, and for two ring_clk cycles after its release,
ring bytes are neither taken nor forwarded, nor is the rest of a frame that
runs into those cycles, up to the next cycle with ring_in_valid low. The
register map returns to its reset values. A core that holds its map runs on with the settings it holds,
and the next register write sends the whole image, so the host must rewrite
every register after a ring reset. A core-bound write in flight when the
ring reset asserts has either been applied by the core already or is
dropped on both sides.

The two resets may be released in either order:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core_rst_n released before ring_rst_n
     - the core waits with CORE_RESET set, and after the ring reset the
       node sends the map with the ring's reset values
   * - ring_rst_n released before core_rst_n
     - writes are refused with RESET_ERR, and the node sends the map once
       the core reset is released
   * - ring reset during the map transfer, map not yet taken by the core
     - the transfer is dropped, and after the ring reset the node sends the
       map again, with the ring's reset values
   * - ring reset during the map transfer, map already taken by the core
     - nothing is sent again, and the core runs on with the map it took
   * - ring reset alone while the core holds its map
     - nothing is sent, and the core keeps its settings

Both transfers (settings and memory writes to the core, status to the ring)
have both ends cleared by either reset, each end at an edge of its own clock,
and their held data are never cleared. A reset of either side alone
therefore never applies a transfer twice, applies a stale or partly written
one, or applies a write of zeros.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core-bound write while one is pending
     - dropped, OVERRUN set, error in the response
   * - core-bound write while CORE_RESET
     - rejected, RESET_ERR set, error in the response when CORE_RESET was
       set as byte 1 passed
   * - ring write to the coefficient memory against interpolator reads
     - the write waits for a free port 0 cycle. Writing a word of the class
       in use gives estimates with old or new coefficients in every symbol
       that has started when the write is applied, and every symbol that
       starts after it uses the new word
   * - ring write to the continual-pilot table against the Doppler reads
     - the write waits for a free port 0 cycle. Changing the table while
       CP_VALID is 1 gives an undefined class in 0 to 7, and nothing else
       is affected
   * - register write near an in_symbol_start
     - applied from that symbol if it reached the core before the
       in_symbol_start cycle, else from the next one
   * - in_symbol_start before the last sample (Kmax, branch 1) of a symbol
     - STREAM_ERR set. The cut symbol's incomplete spans are never output,
       it leaves the Doppler class unchanged, and the new symbol starts
       with a restart
   * - more samples than the symbol holds
     - STREAM_ERR set, the extra samples are ignored, and the next symbol
       starts with a restart
   * - in_carrier or in_branch different from the block's count
     - STREAM_ERR set, the sample is taken as the counted carrier and branch,
       and the next symbol starts with a restart
   * - unsupported mode
     - MODE_ERR set. No estimate, observation or Doppler update comes from
       the symbol, its samples are ignored, and the next supported symbol
       starts with a restart
   * - Dx shrinks at a symbol start with fewer idle cycles than Carrier
       input asks, or a symbol starts early, and span 0 of the new symbol
       falls due while estimates of the previous symbol are leaving (its
       tail, or a span completed before the early start)
     - the rest of them is dropped and STREAM_ERR is set. The cut is no
       stream error of the new symbol, so the symbol after it does not
       restart because of it
   * - in_ samples before the first symbol start after a reset
     - ignored, no error

Scan
----

In mission mode scan_en and scan_mode are 0, and scan_out shows the last
flop of each chain, so it toggles and carries no meaning there. With
scan_mode at 1 the resets come straight from the reset ports and every clock
gate is held open while scan_en is 1. Chains 0 to 7 shift on core_clk and
chain 8 on ring_clk, each from scan_in[i] to scan_out[i].

Late changes
------------

Revision eco1 adds ECO 1 (order hysteresis) to the base, and revision eco2
adds ECO 2 (fit rounding) to eco1. Neither adds a port, a register address or
a field, neither changes a reset value, and the latency of every estimate
stays at 14 cycles. The rules and examples are in the Hagen-CHE plan and
specification, Late changes.

ECO 1 adds hysteresis to the fit and ICI orders, so the orders of a symbol
depend on the classes of the symbols before it as well as on its own. A core
reset clears the orders and their counts, and a ring reset does not.

.. list-table:: Registers and ports of ECO 1
   :header-rows: 1

   * - register or port
     - field
     - base
     - eco1 and eco2
   * - ORDER_THRESHOLD (0x0012)
     - [2:0] fit threshold
     - fit order is 1 when the symbol's class is at least the threshold
     - threshold of the fit order's rise and fall counts, used from the next
       accepted symbol start
   * - ORDER_THRESHOLD (0x0012)
     - [6:4] ICI threshold
     - ICI order is 1 when the symbol's class is at least the threshold
     - threshold of the ICI order's rise and fall counts, used from the next
       accepted symbol start
   * - est_fit_order
     -
     - fit order of the estimate's symbol
     - the same, with hysteresis
   * - est_ici_order
     -
     - ICI order of the estimate's symbol
     - the same, with hysteresis
   * - STATUS (0x0001)
     - 12 FIT_ORDER, 13 ICI_ORDER
     - orders of the current symbol
     - the same, with hysteresis

ECO 2 changes the values of the channel estimates. The fit value and slope
of every column are rounded half up and saturated instead of truncated and
wrapped, so the estimates differ from the base by the rounding of the fit.
est_doppler_class, the orders and all timing are unchanged by ECO 2.

.. list-table:: Ports of ECO 2
   :header-rows: 1

   * - port
     - base and eco1
     - eco2
   * - est_h_i, est_h_q
     - interpolated from fit values truncated to 16 bits, wrapping when out
       of range
     - interpolated from fit values rounded half up and saturated to 16 bits
   * - est_slope_i, est_slope_q
     - interpolated from fit slopes truncated to 16 bits, wrapping when out
       of range
     - interpolated from fit slopes rounded half up and saturated to 16 bits
