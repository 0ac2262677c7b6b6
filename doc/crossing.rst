Sanglier-LFIB APB crossing and resets
=====================================

The APB completer runs on ``pclk`` and everything that it reaches runs on
``clk``, so every transfer crosses into the core clock and back. We do this
with one request and acknowledge handshake through two-flop synchronizers. The
``pclk`` side (``lfib_apb_port``) holds the transfer's address, data and
direction in registers and raises the request. The ``clk`` side
(``lfib_apb_core``) copies the held transfer, decodes it, performs it, loads a
held response (read data and an error bit) and raises the acknowledge. The
``pclk`` side then completes the access phase from the held response. The
register block (``lfib_registers``) and the table access port are on the
``clk`` side. ``lfib_control`` joins the three and synchronizes ``presetn``
into both clocks.

Modules
-------

====================== ======= ===========================================================
Module                 Clock   Contents
====================== ======= ===========================================================
``lfib_control``       both    ``presetn`` synchronizers and the three blocks below
``lfib_apb_port``      pclk    APB outputs, held request, request, acknowledge synchronizer
``lfib_apb_core``      clk     request synchronizer, request copy, decode, acknowledge,
                               held response, posted table access
``lfib_registers``     clk     ID, STATUS, injection masks, LABEL_CHECK, CONTROL, counters
``lfib_event_counter`` clk     one 32-bit wrapping counter behind its own clock gate
``lfib_sync``          any     two-flop synchronizer without reset, one chain per bit
``lfib_clock_gate``    any     ``ICGx1`` cell, enable ORed with the register's reset
====================== ======= ===========================================================

Handshake
---------

The handshake has four phases. The request rises with a new transfer and falls
when the ``pclk`` side has taken the response. The acknowledge rises with the
response and falls when the ``clk`` side sees the request low. The held
registers on each side load only while the other side is not looking at them.

=================== =============== ============= ===================================================
Signal              Direction       Scheme        Rule
=================== =============== ============= ===================================================
``request``         pclk to clk     synchronizer  flip-flop, into ``lfib_sync``
``held_write``,     pclk to clk     qualified     loaded in the cycle that the request rises and
``held_address``,                                 unchanged until the next transfer; copied on the
``held_wdata``                                    ``clk`` side through a clock gate opened by the
                                                  synchronized request's rising edge
``acknowledge``     clk to pclk     synchronizer  flip-flop, into ``lfib_sync``
``response_error``, clk to pclk     qualified     loaded in the cycle that the acknowledge rises and
``response_data``                                 unchanged until the next response; taken into
                                                  ``apb_prdata`` and ``apb_pslverr`` through a select
                                                  on the synchronized acknowledge
=================== =============== ============= ===================================================

No other signal crosses between the clocks. Each path from a ``pclk``
register into a ``clk`` register, or back, has no logic on it except the select
in front of ``apb_prdata`` and ``apb_pslverr``.

The scheme is the one that the sign-off configuration gives each row. The raw
resets ``rst_n`` and ``presetn`` are listed there as reset crossings in
``func``, because they reach nothing but the first stages of their
synchronizers (see "Scan and synchronizers").

A transfer goes as follows. The ``pclk`` edges are counted from the edge A0
that samples the setup phase, so the access phase starts at A0.

1. At A1 the ``pclk`` side sees ``apb_psel`` and ``apb_penable``, loads the held
   registers and raises the request. It does so only when no request is up,
   ``apb_pready`` is low and the synchronized acknowledge is low.
2. The request reaches the ``clk`` side after 2 ``clk`` edges, or 3 when the
   first stage misses. At the next edge the held registers are copied, and at
   the edge after that the copy is decoded (the decode cycle).
3. In the decode cycle a register access, an error, or a table write that is
   posted, loads the response and raises the acknowledge. A table read starts
   the table access and the response waits for ``ta_done``.
4. The acknowledge reaches the ``pclk`` side after 2 ``pclk`` edges, or 3. At
   the next edge ``apb_pready`` rises with the response on ``apb_prdata`` and
   ``apb_pslverr``, and the request falls. The master ends the transfer at the
   edge after that.
5. The ``clk`` side lowers the acknowledge at most 4 ``clk`` edges after the
   request falls. The ``pclk`` side sees it low 2 edges after the transfer ends,
   which is the edge where a following transfer would raise its request anyway.

The response data are 0 for every write and every error, so ``apb_prdata`` is
0 on them, and the ``apb_prdata`` register is cleared in every cycle that does
not complete a transfer.

Latency
~~~~~~~

With ``T_c`` = 0.889 ns and ``T_p`` = 10 ns, the acknowledge rises at most
``(5 + D + W) * T_c`` after A1. Here ``D`` is the number of ``clk`` cycles for
which ``ta_valid`` is 1 for a table read (0 for anything else), and ``W`` is the
number of cycles that the decode cycle waits for an earlier posted access to be
done. The access phase then lasts at most ``5 + ceil((5 + D + W) * T_c / T_p)``
``pclk`` cycles, of which 1 is step 1, up to 3 are the acknowledge
synchronizer and 1 is the completing cycle. The table gives the figures for
``W`` = 0.

=============================== ======================= =======================
Transfer                        Request to acknowledge  Access phase, at most
                                (``clk`` edges)         (``pclk`` cycles)
=============================== ======================= =======================
Register access or error        4 to 5                  6
Table write (posted)            4 to 5                  6
Table read, ``D`` from 4 to 6   4 + D to 5 + D          6
Table read, ``D`` from 7 to 17  4 + D to 5 + D          7
Table read, ``D`` from 18 to 28 4 + D to 5 + D          8
Table read, ``D`` of 29 or 30   4 + D to 5 + D          9
First transfer after presetn    as above                1 more
=============================== ======================= =======================

The core issues a table access only in a cycle that the lookups leave free
(*Sanglier-LFIB pipeline*, "Table access"). A context access is issued at
once, and so is a label write that holds a recirculated pass. Any other label
access waits for a cycle in which no pass asks for its bank, and a label space
access for a cycle in which neither new lane reads its copy. Once an access
has waited two cycles, admission stops until it is issued.

Take ``ta_valid`` rising at edge P. The access waits in cycles P + 1 and
P + 2, and ``prs_ready`` falls at edge P + 3, so the last descriptor that can
still ask for a bank is transferred at P + 3. Within the latency bounds, pass
``k`` of a descriptor transferred at edge ``t`` is granted by
``t + 5 + 9 * (k - 1)``, because its result is transferred at least 6 cycles
after its grant, and no grant depends on ``res_ready``. No pass therefore asks
for a bank after edge P + 26. The access is issued by cycle P + 27, a write is
in its table by edge P + 28, and ``ta_valid`` falls by edge P + 30, so ``D`` is
at most 30 (4 when the access is issued at once). A label space access waits
less, because the new lanes stop reading once the first passes of those
descriptors are granted, by P + 8. These figures rest on the latency bounds,
which are not proved for every wait (*Sanglier-LFIB pipeline*, "Worst-case
waits").

The write's transfer ends more than 3 ``pclk`` cycles (33 ``clk`` cycles)
after P, so a table write is performed before its transfer ends unless a core
reset holds it. The next request reaches its decode cycle more than 5 ``pclk``
cycles (56 ``clk`` cycles) after P, so in steady traffic ``W`` is 0. ``W``
matters after a core reset, when the posted access is performed only once the
core has left reset. In the first cycle after the reset no pass asks for a
bank and no lane reads, so the access is issued then and ``W`` is at most 4.

``5 + D + W`` is therefore at most 39, and the access phase lasts at most 9
``pclk`` cycles, or 10 for the first transfer after ``presetn``. The
interface's bound of 12 ``pclk`` cycles holds as long as ``5 + D + W`` is 78
or less (67 after ``presetn``).

Back-to-back transfers cost nothing extra. The master's setup phase after a
completed transfer takes the cycle in which the acknowledge falls.

Decode and order
----------------

The ``clk`` side decodes the copied word address (``apb_paddr[17:2]``) into the
label table, the label space table, the context table and the register block
(``apb_paddr[17:7]`` = 0x240, word ``apb_paddr[6:2]``). Anything else is an
error. Inside the register block an error is a read of CONTROL, a write to a
read-only register or an unlisted word.

Table accesses go through the posted access buffer, which holds one access and
drives the table access port. It is the pending write that recirculated reads
are compared against. A table write loads the buffer and is acknowledged in the
same cycle, before the core has performed it. A table read loads the buffer and
is acknowledged when the core returns ``ta_done`` with the data.

Every request waits in its decode cycle until the buffer is empty. So each
transfer sees every earlier write performed: a read after a write returns the
written value, writes are performed in order, and a read of the injection masks
after a label write sees them cleared. A mask write also never meets the
clearing of the masks by a pending label write.

=============== ============================================================================
Access          Buffer contents
=============== ============================================================================
LABEL write     ``ta_wdata`` = ``secded_encode`` of the data, XOR the check mask in [38:32]
                and the data mask in [31:0], index ``apb_paddr[15:2]``. Both masks clear
                to 0 in the cycle of its ``ta_done``
SPACE write     ``ta_wdata[31:0]`` = the data and [38:32] = 0, index ``apb_paddr[9:2]``.
                The core writes both copies
CONTEXT write   ``ta_wdata[31:0]`` = the data and [38:32] = 0, index ``apb_paddr[10:2]``,
                one entry per transfer. The core reads the entry's row from copy 0, merges
                the entry into it and writes the row to both copies
Table read      ``ta_write`` = 0, and the response takes ``ta_rdata[31:0]``. SPACE and
                CONTEXT reads return the entry from copy 0. A LABEL read also loads
                ``ta_rdata[38:32]`` into LABEL_CHECK
=============== ============================================================================

Register block
--------------

The registers of the map are ``clk`` registers and are cleared by the core
reset. STATUS is the core's ``inflight`` count and ID is the constant
0x4C464942.

The core reports the corrected and the uncorrectable errors of each cycle as
two 3-bit counts (``ecc_fixed_events``, ``ecc_failed_events``), and up to two
results leave per cycle. The events are registered once before they are added,
because ``res_ready`` arrives late in the cycle and must not reach a 32-bit
adder. A counter therefore moves one cycle after its event. EXCEPTION[k]
counts a result when ``res_valid``, ``res_ready`` and ``res_exception`` are all
1 and its ``res_op`` is ``k``. Writing CONTROL with bit 0 set clears every
counter in the decode cycle, and events of that cycle are lost.

Clock gates
~~~~~~~~~~~

Wide registers that load rarely sit behind ``lfib_clock_gate``. The gate's
reset input is the register's own reset, or 0 for registers without one.

===================================== ===== ==================================== ==========
Registers                             Bits  Enable                               Reset
===================================== ===== ==================================== ==========
held request (pclk)                   49    start of a transfer                  none
request copy                          49    rising edge of the synchronized      none
                                            request
held response                         33    response                             none
buffer index, table, direction        17    access posted                        none
buffer write data                     39    write posted                         none
INJECT_DATA                           32    write or clear                       core reset
9 counters                            32    event or clear                       core reset
===================================== ===== ==================================== ==========

Resets
------

Both resets are synchronous. The core reset ``core_reset`` comes from
``rst_n`` through the core's synchronizer. ``presetn`` passes through one
``lfib_sync`` into ``pclk`` and another into ``clk``. The ``clk`` copy resets
the ``clk`` side of the crossing (request synchronizer state, copy control,
acknowledge, read wait), so a core reset never touches the handshake.

============== ==========================================================================
Reset          Effect on the control plane
============== ==========================================================================
``rst_n``      Counters, injection masks and LABEL_CHECK clear. The handshake keeps
alone          running. A request whose decode cycle falls while ``core_reset`` is 1,
               or that waits for a table read when ``core_reset`` rises, is answered at
               once with the error bit set and 0 data, so the access ends with
               ``PSLVERR`` and no effect. The posted access stays in the buffer and the
               core performs it after the reset. A read answered this way is still
               performed then, and its data and check bits are dropped
``presetn``    The ``pclk`` side drops the request and ``apb_pready``; ``apb_prdata`` is 0
alone          one edge later. The ``clk`` side drops the acknowledge and forgets the
               request that it was serving, so that transfer may or may not take effect.
               A posted access stays in the buffer and is performed, and a read in the
               buffer is performed with its data dropped. The register block and the
               masks are unchanged. Lookups go on
Both           Each as above, and the buffer empties: a posted access that the core has
               not yet performed is dropped, which is allowed because the core is in
               reset too
============== ==========================================================================

The ``clk`` side starts a transfer only on a rising edge of the synchronized
request, and its last-seen value resets to 1. A request that was still up from
the transfer in progress when the ``clk`` side left reset is therefore ignored
until it has fallen. Without that, the ``pclk`` side, which leaves reset later,
could start a new transfer and receive the old transfer's response. With it,
the two sides may leave reset in either order.

The buffer is dropped only when both synchronized resets are active at the
same ``clk`` edge. At that edge the core is in reset and is not serving the
port, so ``ta_valid`` can fall without ``ta_done``. This is the one case where
it does.

Minimum lengths
~~~~~~~~~~~~~~~

A synchronized reset acts at a clock edge only if its synchronizer's first
stage has sampled the raw reset low cleanly. A pulse of 2 periods includes at
least one edge that lies half a period or more from both of its transitions,
and a pulse of ``n`` periods gives ``n - 1`` such edges. Every register of the
control plane that has a reset is cleared by one active edge. The event
registers in front of the counters have no reset and need a second edge, at
which they take the core's events of its first reset cycle, which are 0.

============ ================ ======================== =============================
Reset        Clock            Needed by the control    Specified in
                              plane                    *Sanglier-LFIB interface*
============ ================ ======================== =============================
``rst_n``    ``clk``          3 cycles                 4 cycles
``presetn``  ``pclk``         2 cycles                 4 cycles
``presetn``  ``clk``          2 cycles                 implied by 4 ``pclk`` cycles
============ ================ ======================== =============================

The ``presetn`` minimum in ``pclk`` cycles is a real limit. A shorter pulse
can reset the ``clk`` side, which samples it 11 times as often, while the
``pclk`` side misses it. The ``clk`` side then waits for the old request to
fall and the ``pclk`` side waits for its acknowledge, so the transfer never
ends. For ``rst_n`` the interface's 4 cycles cover the control plane's 3.

Timing after a reset ends:

* After ``presetn`` rises, the ``pclk`` side acts normally from the third
  ``pclk`` edge, or the fourth when the first stage misses. A transfer whose
  setup phase is in the next ``pclk`` cycle waits in its access phase for it,
  which costs at most 1 extra cycle and completes normally.
* After ``rst_n`` rises, ``core_reset`` falls within 3 ``clk`` edges. A
  transfer that starts in the next ``pclk`` cycle reaches its decode cycle at
  least 10 ns later, so it is performed normally.

Scan and synchronizers
----------------------

Every synchronizer is an ``lfib_sync`` instance: the request synchronizer in
``lfib_apb_core``, the acknowledge synchronizer in ``lfib_apb_port``, the
two ``presetn`` synchronizers in ``lfib_control`` and the ``rst_n``
synchronizer ``u_rst_sync`` in ``lfib``. Their first stage is the
register ``first``, which must not end a scan chain. Their flops have no reset,
because the resets themselves pass through them.
