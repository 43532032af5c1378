Design review
=============

The plan was worked through with concrete cases before design work. Each
fault below has the case that broke the plan, the fix now in the plan, and
the test or run that covers it.
A cover marked open has not run yet or does not pass. The bench results are
those of the 12 runs at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Back-to-back 8K PP7 symbols: the last column enters at T and the next
       symbol starts at T+2, while the 146 tail estimates leave from T+14 to
       T+159. Settings switched at in_symbol_start would give the tail the
       next symbol's coefficient class, centring delay, orders and class.
     - Every column and estimate carries a symbol tag, and each unit holds
       current and next settings and switches when the tag of its sample
       changes.
     - bench run ``changes`` (back-to-back symbols that change mode, class,
       centring delay and orders, tail compared with the model): passes
   * - R2
     - high
     - 8K PP7 with two P2 symbols and 63 symbols a frame: the symbol index
       modulo 4 runs 1, 2, 2, 3 across the frame boundary. A slot chosen from
       a symbol count overwrites the newest observation, and weights that
       assume a spacing of Dy fit observations 5 or 1 symbols apart.
     - Per-phase records with newest slot, valid count and symbol time of
       each slot, edge-column records, and least-squares weights from the
       actual ages. P2 and frame-closing symbols add no observation.
     - bench run ``frame`` (P2 and frame-closing symbols, frame lengths not a
       multiple of Dy, Dy of 2, 4 and 16, index jumps): passes, and the
       model's weight tests pass
   * - R3
     - high
     - 8K normal carriers: the reference sequence is defined over the
       extended carrier range, so carrier k takes PRBS output k + 48.
       Seeding at carrier 0 inverts about half of the pilot signs.
     - The reference index is k + 48 in normal-carrier 8K.
     - model test of the first PRBS outputs typed from the register
       definition, and bench run ``pp4_8k_normal``: both pass
   * - R4
     - high
     - ring_rst_n alone after an odd number of transfers: the request toggle
       falls and the core applies a write of zeros. core_rst_n alone during
       a transfer: the write is lost or applied twice, and the core's
       settings return to reset values while the ring still reads back the
       programmed ones.
     - Each reset is synchronized into the other domain and clears both ends
       of every transfer. Core-bound writes are rejected with RESET_ERR while
       the core is in reset, and the ring node sends the whole register map
       after a core reset before the core accepts a symbol.
     - bench run ``resets`` (each reset alone mid-traffic and mid-transfer,
       and an access in the first cycle after each reset ends) and the reset
       drills that start every run: pass
   * - R5
     - high
     - 8K PP4: both coefficient ports read in every output cycle for 13,634
       cycles while the host writes 64 words. Writes 2 to 64 overwrite the
       held one, and a class is switched in half loaded. Seven or eight taps
       at 16 bits need 5 words a phase.
     - Coefficients packed at 12 bits (3 words a phase at 6 taps, 4 at 8),
       TAPS even, one held write, WRITE_PENDING in STATUS and a sticky
       OVERRUN flag for a dropped write.
     - bench run ``coef_load`` (a class loaded during a burst, then
       switched): passes. The pending bit and the overrun flag are not
       provoked: at 6 taps port 0 is free every other output cycle, so a
       held write is applied within about 3 ring cycles, before the next
       frame can arrive. Open
   * - R6
     - high
     - Doppler memory at R90 in the north band: its 68 data pins face east
       toward TS0's address corner with no gap, 64 tracks for about 80
       signals.
     - A gap between the Doppler memory and TS0 (60 um, and 90 um from run
       r17 so that its rows reach the data pins), and the ring node at the
       east end of the channel.
     - floorplan check script (pin sides, gaps): passes. A global route
       probe (run r06) has no overflow at the gap but 30,819 elsewhere. In
       run r15 global routing left 473 overflowing gcells (r14: 453), nearly
       all in the core margins beside the macros' port-1 pins, where the tie
       nets and the longest port-1 clock nets reach them. In run r16, with
       rows west of TS3, 326 are left, along the west margin beside the
       Doppler memory's port-1 pins and the north margin beside those of
       TS0 to TS2, and about 75 of the first detailed route's 180
       violations lie there. Run r18 leaves 331 there and about 130 of its
       first route's 215 violations; its repair stage's reroutes end with
       none, and sign-off's routing, lvs and drc checks pass on its final
       database, as on run r20's, which repeats it to the route stage.
       The margins still overflow in global routing
   * - R7
     - high
     - South band in plain R90: TS3 and TS5 put their address corner on the
       south edge, flush with the core boundary, with no rows or tracks.
       Port 1 inputs on outer edges have no site for tie cells.
     - TS3 and TS5 in MYR90, TS4 and TS6 in R270, the core 10 um inside the
       die, port 1 ties routed through that margin from cells in the nearest
       gap or slot.
     - floorplan check script (macro orientation): passes. Routed design
       with no open or unread macro input: passes on run r16's and run
       r18's final databases (sign-off routing, lvs and structure pass).
       The port 1 ties stand in
       the nearest rows, buffered; from run r14 each macro's constant port 1
       inputs share one tie net per polarity, which took the south margin's
       overflow from 421 gcells (r12) to 118. From run r15 each port-1 clock
       pin that faces a core edge has a buffer of its own; bank 3's still
       had 30 router violations against its macro. From run r16 the south
       band starts 70 um east of the core edge (floorplan check: passes),
       and the first detailed route has no violation beside TS3. Four of
       run r18's five antenna nets are these shared tie nets. Run r19 tried
       a tie cell beside each shared pin in the repair stage (71 cells for
       8 buffers, set round the macro's corner where the pin faces the core
       edge): the reroute went to no violation, and the antenna repair
       after it crashed; the edit is off, and the shared ties stand. Run
       r20 (make signoff from a clean checkout) has the same five antenna
       nets; sign-off's routing, lvs and structure checks pass on it
   * - R8
     - high
     - The rotation of the new observation in one cycle: a complex multiply
       with 7 carry-save levels, a prefix adder, clock-to-Q, OCV, setup and
       uncertainty need about 12.8 ns at ss against 10.937 ns.
     - The pilot sign is folded into the per-column phasor, and the rotation
       starts from the input register and spans two stages beside the SRAM
       read.
     - placed timing at ss_100C_1v60 on the rotation paths: 1.1 ns of slack
       or more after the re-pipelining (run t_front flow3)
   * - R9
     - medium
     - ECO 2's rounding carry across 16 bits with saturation from spare
       gates takes about 7 ns at ss, against 3.0 ns first reserved. ECO 1's
       new flops on a gated leaf would never advance.
     - The fit format stage carries no logic in the base and keeps at least
       7.5 ns of setup slack at ss. The order selector sits on an ungated
       leaf with ECO 1's spare flops on it.
     - format stage slack by scripts/format_slack.tcl: 7.82 ns at placement
       in run r07, 8.643 ns in the CI dry run of commit 6b9b06e and 8.577 ns
       on the final database of run r29, against 7.5 ns. ECO 2's layout in
       run r29: the patch's paths at +0.255 ns (eco/timing.tcl,
       extracted, ss), setup +0.214 ns at sign-off
   * - R10
     - medium
     - Both ECO scripts apply to the base and share one spare cluster, so
       nothing covers the base with both changes and the second script finds
       its spares used.
     - Revision eco1 is the base with ECO 1, revision eco2 is eco1 with
       ECO 2, with separate spare clusters beside the order selector and the
       format registers. The eco2 cluster stands at the centre of the four
       accumulators, about 500 um from both strips of format registers, so
       the ECO script gives back a spare that lies over 100 um from what it
       joins and places a new cell there (run r27: all 68 of ECO 2's).
     - sign-off in run r29, on the reset entry RTL: hagen_che_eco1 and hagen_che_eco2
       SIGNOFF OPEN, 29 passed each, with only the antenna check's fault on
       the base's two tie nets; ECO 2 used 1 spare and gave back 67
   * - R11
     - medium
     - 8K PP7 with in_valid low between the two branch samples of the
       completing column: branch 1 is fitted 4 cycles after branch 0, so the
       span has a hole or its first estimate leaves 17 cycles after branch 0.
     - A column has entered when its branch 1 sample is on in_, a span
       starts when both branches of its completing column are fitted, and
       latency counts from that sample.
     - bench run ``gaps`` (gaps at every position, latency measured per
       span): passes with 14 cycles on every span
   * - R12
     - medium
     - A pilot-pattern change needs a new continual-pilot table, written
       while the Doppler estimator pairs pilots, so one symbol's class comes
       from mismatched carriers.
     - A table-valid bit taken at a symbol start, and the class held while
       the table is not valid and for one symbol after.
     - bench run ``table`` (pattern change with a table reload): passes

Second review
-------------

A second reading of the plan against the requirements found the cases
below. Each was run on the design as it stood, and the bench covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - 8K extended PP7 in a symbol with l mod 4 = 0: the standard places
       scattered pilots at k = 48, 144, and so on (columns 2, 6), since it
       counts from Kext = 48. The plan took columns 0, 4, which carry data,
       so every interior observation was a data cell. The model made the
       same mistake, so the bench passed.
     - The column phase is (c - 48/Dx) mod Dy in 8K extended mode, for the
       pilot position and the phase records. Only PP7 moves.
     - model tests with carrier positions typed in from the standard; the
       stimulus places pilots by the standard's rule and the case generator
       holds the model's estimates to the true channel (workload, 8K
       extended PP7): passes. The committed RTL before the fix gave 55,300
       mismatches on ``workload``
   * - S2
     - medium
     - 8K PP5 in steady reception, then a new centring delay: the restart
       empties every record, and three data symbols are equalized with
       columns that have no observation (15 symbols in 4K PP8), although the
       channel did not change.
     - A new delay is held off for one symbol while every stored observation
       is rotated by the difference in idle bank cycles (plan, section
       Centring sweep). The history is kept, and a mode change or reset
       still restarts it.
     - model tests of the rotation and the sweep; bench cases of a same-mode
       delay change with the channel error held to the steady-state bound
       from the first symbol on. In the model the channel error three
       symbols after a change in 8K PP5 went from -1.7 dB to -24.7 dB
   * - S3
     - high
     - Power-up with core_rst_n released before ring_rst_n: the core waits
       for the register map, and a node that sends the map only after a core
       reset it has seen never sends it. A ring reset during the map transfer
       hangs the same way, and a node that resends after every ring reset
       overwrites a running core's settings.
     - The core holds a map-needed level, set by a core reset and cleared
       only by a whole map, and the node sends the map whenever it sees the
       level, two ring cycles after either reset.
     - bench run ``resets`` (core released 300 ring cycles first, seven ring
       resets swept across the map transfer, a symbol on held settings after
       a ring reset): passes. The committed RTL passed the release order but
       resent the map after a late synchronizer, which the sweep shows
   * - S4
     - medium
     - ECO 2 needs the first dropped fraction bit and the guard bits of the
       fit's accumulators at the format stage. Base reads only bits 27 to 12,
       so synthesis would remove the rest, and the ECO would have to rebuild
       them in the fit's critical stage.
     - The four accumulators are kept whole through synthesis and scan.
     - ``make eco-bits`` (``scripts/check_eco_bits.py`` on the synthesized
       netlist and the placed database; fails on a netlist with one such flop
       removed): passes
   * - S5
     - high
     - A core reset asserted just before a core_clk edge while a write to
       the Doppler memory is set up: the address flops clear asynchronously
       while the select is still active, so the macro may write an
       observation over a continual-pilot table word that the ring does not
       send again.
     - The core reset is registered at a core_clk edge. That copy turns off
       every chip select and resets the flops that drive SRAM pins, so no
       SRAM pin changes between clock edges.
     - SRAM models flag any input change away from a rising clock edge;
       bench run ``resets`` with mid-cycle core resets after table and
       coefficient writes: passes. The committed RTL gave 97 such changes.
       Sign-off's crossings check of run r11 failed the first version, whose
       copy sampled the synchronizer's first stage; it now samples the second
   * - S6
     - medium
     - 8K PP7 followed directly by 8K PP5 at TAPS 6: the 146-estimate tail
       still leaves when span 0 of the new symbol falls due, so latency would
       grow to 84 cycles for the rest of the symbol.
     - The plan derives the gap that the source must leave, TAPS*(Dx_old -
       Dx_new) idle cycles (72 here), and the interface states it. With a
       shorter gap the rest of the tail is dropped and STREAM_ERR is set, so
       latency holds.
     - bench run ``errors`` (gaps of 72 and 71 cycles, model drops exactly
       one estimate at 71): passes

Later findings
--------------

The first full pass's runs were read against the plan once more. Nothing
was rerun for L1 to L3 before their fixes. L4 came from a reading of the
reset paths, and its test ran on the RTL before and after the fix. L5 and
L6 came from measurements of run r29's GDS that the sign-off command does
not make, and their checks ran on the layout before and after the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - R7's fix routed the port 1 ties from shared tie cells through the
       core margins. In runs r18 and r20 these nets and the Doppler memory's
       port 1 clock net gave all 331 overflowing gcells of global route,
       about 130 of the first detailed route's 215 violations and four of
       five antenna nets.
     - A tie cell for each group of neighbouring port 1 pins, held in the
       rows beside them or round the nearest corner with rows; the Doppler
       memory 26 um off the west edge; a port 1 clock buffer beside its pin;
       one gcell of macro extension in global routing, not two (plan,
       Floorplan).
     - global route of run r21 (no overflow on any layer; on r20's
       placement the extension alone took 331 gcells to none); antenna
       check of the final database of runs r26 to r29: two port 1 tie nets
       (banks 6 and 1) over the rule by the sign-off command, whose check
       credits their met3 with no diffusion, also with two more diodes on
       each in r29; the project's stand-in passes them (open, a fault of the
       command)
   * - L2
     - medium
     - The eight spare flops of ECO 1 are on no scan chain, while the
       requirements want new flops on existing chains.
     - The ECO script stitches every flop that it uses into the chain of
       its neighbours.
     - scan shift check of the eco1 and eco2 final databases in run r27:
       9 of 9 chains pass on each, with ECO 1's six new flops on chain 5
       (1,262 flops) and two spare flops on no chain
   * - L3
     - medium
     - The quadratic fit takes the three newest observations, not a
       least-squares fit over the stored observations and the new one.
     - None in release 1.0. It is listed as a known difference from the
       requirements, for a later revision with its own review.
     - README and plan list it
   * - L4
     - high
     - The ring reset asserts about 0.2 ns before the core_clk edge at which
       a ring write to the continual-pilot table is loaded into the Doppler
       memory's port registers. Its core copy clears the link's core end at
       once, and the fall of the write select reaches the 43 port flops
       through logic of unequal depth, so the memory writes a mixed word,
       possibly at a mixed address. The same race gives the coefficient
       memory an unplanned read, tears a settings capture, and, with the
       core reset against a ring register write, a map register.
     - Every register fed by a register that a reset clears sees that reset
       enter at an edge of its own clock, or does not depend on it. The ring
       node takes entry copies of both resets in both domains, and the held
       write, the held register image and the status snapshot have no reset
       (plan, Clocks, resets and modes).
     - ``make reset-race`` (``scripts/reset_race.sh``: the synthesized
       netlist with slow-corner cell delays in Icarus, each reset swept in
       0.05 ns steps across the edges of the other clock, 876 steps for each
       memory and 492 for DOPPLER_BOUND0): passes. The RTL before the fix
       (commit 9d94911) gave 20 torn Doppler memory steps, 3 unplanned
       coefficient reads, one torn DOPPLER_BOUND0 read-back and 18 SRAM
       accesses with unknown pins
   * - L5
     - high
     - The supply joins put via3 arrays over the SRAM rings' corners, where
       each macro has via3 cuts of its own. In r29's GDS of all three
       revisions the cuts overlapped (via3.1, not a rectangle) or stood
       closer than 0.2 um (via3.2). Magic, which the sign-off command's DRC
       runs, reads them as one contact area and passed them.
     - The platform stage lists each macro's via3 cuts along its edges from
       its GDS, and the final stage takes out every join cut within 0.2 um
       of one (``flow/supply_cuts.py``; 128 on the base, 3,136 kept over
       the macros), then checks the grid's connection again. The kit's
       KLayout deck runs on each final GDS (``make layout-checks``).
     - ``scripts/drc_kit.py`` (the kit's ``sky130A_mr.drc``, back-end rules,
       pin and fill shapes as metal): 249 via3 markers on r29's final GDS
       (rebuilt from its commit), none on r31's base, eco1 or eco2
   * - L6
     - high
     - The sign-off command's antenna check (``check_antennas``) counts the
       kit's gate area of the antenna diode, as large as its diffusion, as
       gate area, and sees nothing inside the SRAMs. r29's GDS had nets over
       the rule at their real gates, up to 6,975 against 5,582 on met3
       (``place26269/A``) by our check of every net.
     - The pin diode stage and the ECO antenna step end with rounds judged
       by a check of every net that counts diodes as diffusion only
       (``scripts/check_antenna_nets.py``): each piece over its rule gets
       the diodes that bring it 15% under, beside its largest cell gate, at
       most 24 at one gate. A piece whose only gates are SRAM inputs is
       judged on the GDS, with the macros' own metal and gates
       (``scripts/antenna_gds.py``).
     - The check of every net on r29's layout (rebuilt from the same
       commit): 26 nets over the rule, r29's eight among them with the
       limits that the GDS gave (``place35679/A`` 3,860 against 2,774,
       ``multiply_one[15]`` D 4,222 against 3,130 on met4); the GDS check
       found the same 26. r31's base, after the rounds (230 diodes), and
       r31's eco1 and eco2: both checks pass every net
