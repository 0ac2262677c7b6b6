Sanglier-LFIB interface
=======================

This document gives what can be seen at the ports of ``lfib``: the signals, the
transfer rules, the result of a lookup, the register map and the behaviour of
each reset. A testbench is written from it, so every rule that a test needs is
stated here once. The pipeline behind the ports is described in the
specification.

All data ports are flat packed vectors. Field ``f`` of descriptor ``d`` (0 or 1)
occupies ``[d*W +: W]`` of the port, where ``W`` is the field width, unless the
table says otherwise.

Clocks and resets
-----------------

=========== ===== ===== ================================================================
Port        Dir   Width Description
=========== ===== ===== ================================================================
``clk``     in    1     Core clock, 1.125 GHz (889 ps) in function, 100 MHz in scan shift
``rst_n``   in    1     Core reset, active low, asynchronous to ``clk`` at the pin
``pclk``    in    1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn`` in    1     APB reset, active low, asynchronous to ``pclk`` at the pin
=========== ===== ===== ================================================================

``pclk`` may stop between APB transfers. It runs during a transfer and while
``presetn`` is low.

Parser interface (west edge)
----------------------------

Two descriptors can be transferred in each ``clk`` cycle. Descriptor ``d`` is
transferred at a rising edge of ``clk`` where ``prs_valid[d]`` and ``prs_ready``
are both 1. Either descriptor, or both, can be offered in a cycle. The two
descriptors of one cycle are independent and may complete in either order.

================ ===== ===== ============================================================
Port             Dir   Width Description
================ ===== ===== ============================================================
``prs_valid``    in    2     Descriptor ``d`` is offered
``prs_ready``    out   1     Both descriptor places can be taken; driven from a flip-flop
``prs_lse``      in    256   Label stack entries; entry ``e`` of descriptor ``d`` is
                             ``prs_lse[(4*d+e)*32 +: 32]``; entry 0 is the top of stack
``prs_count``    in    6     Number of valid entries, 3 bits each (legal 1 to 4)
``prs_iface``    in    16    Incoming interface, 8 bits each
``prs_slot``     in    12    Slot tag, 6 bits each, returned with the result and not
                             interpreted; tags may repeat among descriptors in flight
================ ===== ===== ============================================================

A label stack entry (LSE) has the usual MPLS layout: label ``[31:12]``, traffic
class ``[11:9]``, bottom of stack ``[8]`` and TTL ``[7:0]``. The block does not
read the bottom-of-stack bit. It uses ``prs_count`` to know how many entries are
valid, and it ignores entries at or above the count.

``prs_ready`` is 0 while the core is in reset and for at least one cycle after
the synchronized core reset is released. It is also 0 at the second edge
after an edge where ``res_ready`` is 0, and no more than 24 descriptors are
ever in flight. The block never requires ``prs_valid`` to be held, and
``prs_valid`` may fall without a transfer.

Result interface (east edge)
----------------------------

Result ``r`` (0 or 1) is transferred at a rising edge of ``clk`` where
``res_valid[r]`` and ``res_ready`` are both 1. ``res_ready`` applies to both
results of the cycle. Results leave in any order, each with the slot tag of
its descriptor. A result that is offered stays offered, with the same
contents, until it is transferred.

==================== ===== ===== =======================================================
Port                 Dir   Width Description
==================== ===== ===== =======================================================
``res_valid``        out   2     Result ``r`` is offered
``res_ready``        in    1     The next-hop block takes every offered result
``res_slot``         out   12    Slot tag of the descriptor, 6 bits each
``res_op``           out   6     3 bits each; entries removed, or the exception cause
``res_push``         out   4     2 bits each; number of labels in ``res_lse`` (0 to 2)
``res_lse``          out   128   Label ``j`` of result ``r`` is ``res_lse[(2*r+j)*32 +: 32]``;
                                 label 0 goes on top
``res_next_hop``     out   32    Next-hop index, 16 bits each
``res_exception``    out   2     The descriptor goes to the exception path
==================== ===== ===== =======================================================

The receiver removes ``res_op`` entries from the top of the incoming stack and
puts the ``res_push`` labels of the result in their place, label 0 on top. For
a result with ``res_exception`` set, ``res_op`` holds the exception cause,
``res_push`` is 0, and ``res_lse`` and ``res_next_hop`` are 0. Unused label
words of a result are 0.

APB interface (south edge)
--------------------------

The block is an APB completer (AMBA APB, with ``PREADY`` and ``PSLVERR``).

=================== ===== ===== ==================================================
Port                Dir   Width Description
=================== ===== ===== ==================================================
``apb_psel``        in    1     Select
``apb_penable``     in    1     Access phase
``apb_pwrite``      in    1     Write
``apb_paddr``       in    18    Byte address; bits [1:0] are ignored
``apb_pwdata``      in    32    Write data
``apb_prdata``      out   32    Read data, valid when ``apb_pready`` is 1 on a read
``apb_pready``      out   1     Ends the access phase
``apb_pslverr``     out   1     The transfer failed and had no effect
=================== ===== ===== ==================================================

Every access phase has wait states, because each transfer crosses into the
``clk`` domain and back. A transfer ends within 12 ``pclk`` cycles of its access
phase starting, unless ``presetn`` is asserted. ``apb_prdata`` is 0 on writes,
on errors and outside the completing cycle.

Scan (south edge)
-----------------

============== ===== ===== =========================================================
Port           Dir   Width Description
============== ===== ===== =========================================================
``scan_en``    in    1     Shift enable; hold at 0 in function
``scan_in``    in    8     Chain inputs
``scan_out``   out   8     Chain outputs; 0 in the RTL, connected by scan insertion
============== ===== ===== =========================================================

Chains 0 to 6 hold ``clk`` flip-flops and chain 7 holds ``pclk`` flip-flops.

Tables and entry formats
------------------------

Label space table
~~~~~~~~~~~~~~~~~

256 entries, indexed by the incoming interface.

======== ======= ==============================================================
Bits     Field   Meaning
======== ======= ==============================================================
[10:0]   base    First row of the space, in units of 8 label entries
[24:11]  limit   Labels at or above this value are out of range
[31:25]  page    Upper 7 bits of the next-hop index
======== ======= ==============================================================

A limit of 0 makes every label of the space out of range, which is how a space
is disabled.

Label table
~~~~~~~~~~~

16,384 entries of 32 data bits, each stored with 7 SEC-DED check bits.

======== ========= ============================================================
Bits     Field     Meaning
======== ========= ============================================================
[8:0]    offset    Lower 9 bits of the next-hop index
[28:9]   label     New label for swap and push; for context, bits [8:0] of this
                   field (entry bits [17:9]) give the context number
[31:29]  op        0 invalid, 1 pop, 2 swap, 3 push, 4 context, 5 to 7 reserved
======== ========= ============================================================

Context table
~~~~~~~~~~~~~

512 entries of 32 bits, indexed by the context number. An entry has the
layout of a label space entry.

======== ======= ==============================================================
Bits     Field   Meaning
======== ======= ==============================================================
[10:0]   base    As in the label space table
[24:11]  limit   As in the label space table. A limit of 0 means that the
                 context is not in use
[31:25]  page    As in the label space table
======== ======= ==============================================================

Lookup
------

A descriptor is looked up in one to three passes. Pass ``p`` (1, 2 or 3) looks
up stack entry ``p - 1``. Pass 1 uses the label space of ``prs_iface``, and a
later pass uses the space of the context named by the entry that the previous
pass read. Within a pass, with ``L`` the 20-bit label of the looked-up stack
entry and ``S`` the space (base, limit, page):

* the lookup index is ``S.base * 8 + L``, so the entry is row ``S.base + L[13:3]``
  of bank ``L[2:0]``;
* the next-hop index is ``{S.page, entry.offset}``.

The action of the entry read decides the result:

========= ========================================================================
Entry op  Result
========= ========================================================================
pop       ``res_op`` = p, ``res_push`` = 0
swap      ``res_op`` = p, ``res_push`` = 1, label 0 = {entry.label, TC, S, TTL - 1}
push      ``res_op`` = p, ``res_push`` = 2, label 0 = {entry.label, TC, 0, TTL - 1},
          label 1 = {L, TC, S, TTL - 1}
context   the descriptor takes pass p + 1 in the context's space
========= ========================================================================

TC, S and TTL are the fields of the stack entry looked up in the final pass.
``res_op`` is the number of stack entries removed, which is the number of passes
made. So for the stack A, B, C, a swap of A to X in pass 1 gives op 1 and
leaves X, B, C, while a context entry for A followed by a swap of B to X gives
op 2 and leaves X, C.

Exceptions
~~~~~~~~~~

A pass checks the causes below in this order and stops at the first that holds.
The result then has ``res_exception`` = 1 and ``res_op`` = the cause.

===== ============ ================================================================
Cause Name         Condition
===== ============ ================================================================
1     stack        ``prs_count`` is 0 or above 4 (pass 1 only)
5     ttl          TTL of the looked-up entry is 0 or 1
2     range        ``L`` is at or above ``S.limit``, or ``S.base + L[13:3]`` is above
                   2047
4     ecc          The entry read has an uncorrectable error
3     entry        The entry's op is invalid (0) or reserved (5 to 7)
7     passes       The entry is a context entry and this is pass 3
1     stack        The entry is a context entry and stack entry p does not exist
                   (p is not below ``prs_count``)
6     context      The context table entry named by a context entry has limit 0
                   (found at the start of pass p + 1, before every other
                   cause of that pass)
===== ============ ================================================================

A single-bit error in any of the 39 stored bits of a label entry is corrected
before the entry is used, and counted. An uncorrectable error is counted too.

Ordering rules
--------------

These are the cases where two requests can meet on one address or resource,
with the outcome that the block guarantees.

=============================================== ===================================================
Case                                            Outcome
=============================================== ===================================================
Two descriptors of one cycle, or any two        Both are looked up; their results may leave in
descriptors, on the same bank or entry          either order and in the same or different cycles
Two results in one cycle                        Result 0 and result 1 carry no order
A lookup against an APB write to the entry it   Every pass of a descriptor accepted after the
reads (label, label space or context table)     write's transfer has ended reads the new entry. A
                                                descriptor in flight during the transfer may read
                                                the old or the new entry, except that a
                                                recirculated pass that arbitrates while the write
                                                is posted reads the new entry, even when it read
                                                its context before the write was posted. A write
                                                is posted by the sixth ``clk`` edge after the
                                                first ``pclk`` edge of its access phase, or up to
                                                four edges later while an access posted before a
                                                core reset is still waiting. Pass
                                                ``k`` of a descriptor transferred at edge ``t``
                                                arbitrates at edge ``t + 2 + 6 * (k - 1)`` or
                                                later
Two APB writes                                  Performed in the order of their transfers
An APB read after an APB write                  Returns the written value
APB against a core reset                        See below: the transfer ends with ``PSLVERR`` and
                                                no effect while the core is in reset
=============================================== ===================================================

Latency and throughput
----------------------

Latency is counted in ``clk`` cycles from the edge where the descriptor is
transferred to the edge where its result is transferred. With ``res_ready``
at 1 from the descriptor's transfer to its result, a descriptor that makes
``n`` passes has a latency of at most ``11 + 9 * (n - 1)`` cycles, whatever the
traffic. Uncontended, one pass takes 8 cycles and each further pass 6 more.
With labels spread evenly over the banks and a quarter of descriptors taking a
second pass, the block accepts at least 1.5 descriptors per cycle when the
parser offers two in every cycle.

Register map
------------

Addresses are byte addresses on ``apb_paddr``. Every register is 32 bits.
Bits that a register does not list read as 0, and writes to them are ignored.
An access to an address that the map does not list ends with ``PSLVERR`` and
has no effect. A write to a read-only register and a read of the write-only
CONTROL register end with ``PSLVERR`` too.

=================== ============ ======= ==================================================
Address             Name         Access  Description
=================== ============ ======= ==================================================
0x00000 to 0x0FFFC  LABEL[i]     RW      Label table entry ``i = paddr[15:2]``; a read
                                         returns the 32 stored data bits as stored, without
                                         correction
0x10000 to 0x103FC  SPACE[i]     RW      Label space entry ``i = paddr[9:2]``; a write goes
                                         to both copies, a read comes from copy 0
0x11000 to 0x117FC  CONTEXT[c]   RW      Context entry ``c = paddr[10:2]``
0x12000             ID           RO      0x4C464942
0x12004             STATUS       RO      [5:0] descriptors transferred whose results have
                                         not been transferred
0x12008             INJECT_DATA  RW      Data bits to flip on the next label write
0x1200C             INJECT_CHECK RW      [6:0] check bits to flip on the next label write
0x12010             LABEL_CHECK  RO      [6:0] check bits of the last LABEL read
0x12014             CONTROL      WO      Writing 1 to bit 0 clears every counter
0x12020             ECC_FIXED    RO      Single-bit errors corrected in lookups
0x12024             ECC_FAILED   RO      Uncorrectable errors found in lookups
0x12040 + 4*k       EXCEPTION[k] RO      Results with exception cause ``k`` (1 to 7)
=================== ============ ======= ==================================================

A context entry is written in one transfer, which leaves every other entry
unchanged. Addresses 0x11800 to 0x11FFC are not mapped, so an access there
ends with ``PSLVERR``.

The check bits of a label write are computed from the data, and then the bits
set in INJECT_DATA and INJECT_CHECK are flipped in the stored word. Both masks
clear to 0 when that write is performed. A read of the masks returns their
current value.

Counters are 32 bits, wrap at 2\ :sup:`32`, count only lookup passes and
results (never APB reads), and clear on a core reset or through CONTROL.
EXCEPTION[k] counts results transferred with cause ``k``.

Resets
------

Both resets are synchronized inside the block, and all flip-flops reset
synchronously. The SRAMs keep their contents through either reset.

========================= ============================================================
Reset                     Effect
========================= ============================================================
``rst_n`` alone           Descriptors in flight are dropped without results;
                          ``prs_ready`` and ``res_valid`` go to 0 within 4 ``clk`` cycles
                          of ``rst_n`` falling and stay there until the reset ends.
                          Counters, injection masks and LABEL_CHECK clear. APB
                          transfers keep
                          completing: each one that reaches the core while it is in
                          reset ends with ``PSLVERR`` and has no effect. A write that
                          ended without error before the reset is still performed
``presetn`` alone         The APB side returns to idle and a transfer in progress is
                          abandoned, with or without its effect. Lookups continue. A
                          write whose transfer had ended is performed, unless the core
                          is in reset too. The first transfer after the reset works
                          normally
Both                      Each as above. A table write is performed before its
                          transfer ends, unless the core is in reset, so only a
                          write that waits for a core reset to end can be dropped
========================= ============================================================

Minimum reset lengths: ``rst_n`` must be held low for at least 4 ``clk``
cycles, and ``presetn`` for at least 4 ``pclk`` cycles. After ``rst_n`` rises,
``prs_ready`` rises within 8 ``clk`` cycles of the later of ``rst_n`` rising
and the last ``clk`` edge where ``res_ready`` is 0. After ``presetn`` rises, an APB
transfer may start in the next ``pclk`` cycle; it completes normally.
