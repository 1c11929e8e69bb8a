Cicely-FRE interface
====================

This document gives everything that can be seen at the ports and registers of
``fre``. A testbench written from it alone must be able to check the block.
Bit ranges are inclusive, bit 0 is the least significant, and all multi-bit
fields are unsigned.

Ports
-----

================================== === ===== ======== =================================================
Port                               Dir Width Clock    Function
================================== === ===== ======== =================================================
``core_clk``                       in  1              core clock, 1.0 GHz
``core_rst_n``                     in  1     async    core domain reset, active low
``cmd0_valid`` .. ``cmd3_valid``   in  1     core_clk a command is on ``cmdN_data`` this cycle
``cmd0_data`` .. ``cmd3_data``     in  56    core_clk command word
``cmd0_credit`` .. ``cmd3_credit`` out 1     core_clk one-cycle pulse, returns one command credit
``vrd0_valid`` .. ``vrd3_valid``   out 1     core_clk a verdict is on ``vrdN_data`` this cycle
``vrd0_data`` .. ``vrd3_data``     out 40    core_clk verdict word
``vrd0_credit`` .. ``vrd3_credit`` in  1     core_clk one-cycle pulse, returns one verdict credit
``ring_clk``                       in  1              ring clock, 100 MHz, asynchronous to ``core_clk``
``ring_rst_n``                     in  1     async    ring domain reset, active low
``ring_in_valid``                  in  1     ring_clk a packet is on ``ring_in_data``
``ring_in_data``                   in  48    ring_clk ring packet from the previous node
``ring_out_valid``                 out 1     ring_clk a packet is on ``ring_out_data``
``ring_out_data``                  out 48    ring_clk ring packet to the next node
``scan_clk``                       in  1              shift and capture clock, 250 MHz
``test_mode``                      in  1     static   0 in the functional modes, 1 in shift and capture
``scan_en``                        in  1     scan_clk 1 in shift, 0 in capture
``scan_in``                        in  16    scan_clk chain inputs
``scan_out``                       out 16    scan_clk chain outputs, held low while ``test_mode`` is 0
================================== === ===== ======== =================================================

Command link ``N`` (``cmdN_*``) and verdict link ``N`` (``vrdN_*``) belong to
the same core. A verdict always returns on the verdict link with the number of
the command link that carried its command.

Every output changes only after a rising edge of its clock, and every input is
sampled on a rising edge. In RTL simulation the testbench should drive inputs
away from the rising edge (for example on the falling edge), because the
clocks reach the registers through clock multiplexers.

Command word
------------

======= ========= ======================================================
Bits    Field     Meaning
======= ========= ======================================================
10:0    context   reassembly context; bits 2:0 select the bank and bits
                  10:3 the row inside it
26:11   first     offset of the first byte of the fragment
42:27   end       offset one past the last byte of the fragment
43      last      this fragment ends the packet, so ``end`` is its total length
55:44   tag       returned unchanged in the verdict
======= ========= ======================================================

Verdict word
------------

======= ============ ===================================================
Bits    Field        Meaning
======= ============ ===================================================
11:0    tag          the command's tag
22:12   context      the command's context
24:23   code         0 accepted, 1 overlap, 2 out of ranges, 3 complete
26:25   ranges       range count of the record after the update
38:27   fragments    fragment count of the record after the update
39      last         last-fragment flag of the record after the update
======= ============ ===================================================

For a complete verdict the ``ranges``, ``fragments`` and ``last`` fields
report the merged record before it is cleared (so ``ranges`` is 1 and
``last`` is 1).

Record
------

Each context owns one 128-bit record in row ``context[10:3]`` of bank
``context[2:0]``. A cleared record is all zeros.

======= ============ ===================================================
Bits    Field        Meaning
======= ============ ===================================================
15:0    start0       range 0, first byte
31:16   end0         range 0, one past its last byte
47:32   start1       range 1
63:48   end1
79:64   start2       range 2
95:80   end2
111:96  total        expected total length, valid while ``last`` is 1
112     last         a last fragment has been accepted
113     overlap      a fragment has been rejected as overlapping or inconsistent
115:114 ranges       number of valid ranges (0 to 3)
127:116 fragments    number of accepted fragments, held at 4095 once reached
======= ============ ===================================================

The valid ranges always occupy slots 0 to ``ranges`` - 1, are sorted by
``start``, and never overlap or touch (``end`` of one range is strictly less
than ``start`` of the next). Unused slots are zero.

Record update
-------------

A command with fragment ``[first, end)`` and flag ``last`` is merged into the
record ``R`` of its context as follows. The first rule that applies decides
the verdict.

1. **Overlap.** The fragment is rejected with code overlap when any of these
   holds:

   - ``end`` is not greater than ``first`` (an empty or inverted fragment);
   - it shares at least one byte with a valid range (``first < end_i`` and
     ``start_i < end``);
   - ``R.last`` is 1 and ``end`` is greater than ``R.total`` (past the
     expected length);
   - ``last`` is 1 and ``R.last`` is 1 (a second last fragment);
   - ``last`` is 1 and ``end`` is less than the ``end`` of the highest valid
     range (bytes already received lie past the claimed total).

   The record keeps its ranges, total, last and fragment count, and its
   ``overlap`` field is set to 1.

2. **Out of ranges.** The fragment is merged with every valid range that it
   touches (``end_i == first`` or ``start_i == end``). When the result would
   need more than three ranges, the command returns out of ranges and the
   record is left exactly as it was.

3. **Accepted.** Otherwise the merged ranges are written back in sorted
   order, ``fragments`` is incremented (held at 4095), and when ``last`` is 1
   the fields ``last`` and ``total`` are set to 1 and ``end``. The code is
   accepted.

4. **Complete.** When, after rule 3, the record's ``last`` field is 1 and
   the record holds exactly one range ``[0, total)``, the code is complete
   and a zero record is written back instead. This holds whether the last
   fragment is this command or an earlier one, so the fragment that fills the
   final gap completes the record.

Example: an empty record receives ``[100, 200)``, then ``[0, 100)`` with
``last`` 0, then ``[200, 300)`` with ``last`` 1. The verdicts are accepted
(1 range), accepted (ranges merge to ``[0, 200)``, 1 range) and complete.

Command link
------------

A core may send one command a cycle on each link, and only while it holds a
credit. Sending spends one credit. The engine returns a credit with a
one-cycle pulse on ``cmdN_credit`` each time an entry of the link's four-entry
command buffer is freed. A core starts with zero credits after every core
reset. When the record clearing that follows the reset has ended, each link
returns four credit pulses on four consecutive cycles, which gives the core
the full buffer depth. A command sent without a credit is a protocol error
and its outcome is undefined.

Commands usually leave the buffer in the order received. When the bank queue
of the oldest command is full, the second oldest can leave first if its own
bank has room, so a credit pulse does not say which command left. The second
oldest never goes to the bank of the oldest, so the order of one link's
commands for one context is kept.

While a BIST run or its record clearing is in progress, the command buffers
keep accepting commands for which the core holds credits. Those commands wait
in the buffer and are processed once the run has ended, and their credits are
returned then. A command that left its buffer before dispatch stopped is
merged before the run. Its verdict reaches the east buffer before the march
starts, and leaves when the link holds a verdict credit.

Verdict link
------------

The engine sends at most one verdict a cycle on each link and only while it
holds a verdict credit. Each link's credit counter is 4 when the core reset
ends, so the core must have room for four verdicts per link. The core returns
one credit with a one-cycle pulse on ``vrdN_credit`` for each verdict that it
has consumed. Credits are counted in every cycle outside core reset, BIST and
clearing included. A credit pulse that would take the counter above 4 is a
protocol error.

Ordering
--------

Commands for one context are served in the order in which they reach the
bank. Because a command link delivers its commands in order, the commands of
one link for one context are served in the order sent. Between different
links the order is free at any spacing, because one link's buffer head can be
held back by a full bank queue while another link's newer command goes
ahead. Two commands for one context from different links are therefore
merged in either order, and both outcomes are correct. For example, with an
empty record, ``[0, 100)`` from link 0 and ``[50, 150)`` from link 1 give
accepted then overlap in one order and overlap then accepted in the other,
and the fragment that was accepted is the one held in the record. The
testbench matches verdicts to commands by tag and link.

Verdicts on one link can return in a different order from their commands,
because the commands may go to different banks. Verdicts for one context, on
any links, appear in the order in which their commands were merged: a later
one always appears in a later cycle than the one merged before it.

Latency and throughput
----------------------

Without contention a command sent in cycle ``t`` gives its verdict in cycle
``t + 9``, for every bank. The pipeline is IN, ARB, LANE, ISSUE, UPDATE,
WRITE, VLANE, VARB and the output register. A bank reads and writes its
single SRAM port, so it completes one update every two cycles, and one update
every cycle while each command has the context of the command just ahead of
it (forwarding). The block sustains at least 3.0 commands a cycle over
uniformly spread contexts with all four links sending at full rate and
returning verdict credits at once.

A verdict that waits for its link's credit holds back no verdict of another
link, except a later verdict of its own context. Its entry in the bank's
east buffer stays taken, though, and the links share each bank's east buffer
and queue, so a core that keeps sending while it returns verdict credits late
can fill them, and the other links' commands for those banks then wait too.
With every core returning each verdict credit two cycles after its verdict,
the block sustains about 2.8 commands a cycle over uniformly spread contexts
(three cycles after: about 2.3; run throughput-1 of the project's records).

Inside a bank a command waits while an older command for its context is still
queued, and while its context is being written back. A command that is
blocked only because the SRAM port is busy with a write is passed by at most
two younger forwarding commands. After that, forwarding stops until the
blocked command has read, so every command is served in bounded time as long
as every core returns its verdict credits in bounded time.

Ring packet
-----------

The ring connects the four engines of the DPU and their ring master. Each node
is one register stage on ``ring_clk``.

======= ============ ===================================================
Bits    Field        Meaning
======= ============ ===================================================
3:0     hop          nodes still to pass; a request is for this node when 0; 0 in a response
7:4     tag          set by the ring master, returned in the response
8       response     0 request, 1 response
9       write        1 write, 0 read (returned in the response)
11:10   status       response only: 0 done, 1 busy, 2 core reset, 3 bad address
15:12   address      register address
47:16   data         write data; in a response, the read data of a read with status 0, else 0
======= ============ ===================================================

A node handles each incoming slot as follows. A request with ``hop`` not zero
leaves the node in the next cycle with ``hop`` decremented. A response passes
unchanged. A request with ``hop`` zero is taken by the node. If the node is
free it starts the access and the slot leaves empty. If the node is still
serving an earlier access, the slot leaves in the next cycle as a busy
response (status 1, data zero) with the request's tag, write and address.
When an access finishes, its response (status 0, 2 or 3) leaves in the first
cycle in which the node has no other packet to send. An access crosses into
the core domain and back: from the ring edge that takes the request to the
ring edge that sends its response takes at most eight ring cycles plus one
core cycle, when a slot is free then. The node keeps the access until its
handshake is idle, so it takes a new request from the second ring edge after
the one that sends the response; a request sampled at the edge before may
still be answered busy.

A response leaves only in an empty slot, and a busy answer fills the slot, so
hop-0 requests that reach a busy node in every cycle hold its response back
without end. The ring master therefore keeps at most one request outstanding
for each node, and retries a request answered busy only after that busy
response has come back. Requests are answered with status 2, and their writes are dropped,
while the core domain is in reset.

Registers
---------

Registers are 32 bits wide. Reads of unused bits return 0.

======= ========================= ====== ===================================================
Address Name                      Access Contents
======= ========================= ====== ===================================================
0       ``ID``                    R      0x46524531
1       ``CONTROL``               W      bit 0: write 1 to start a BIST run; reads return 0
2       ``STATUS``                R      bit 0 clearing, bit 1 BIST running, bit 2 a BIST run
                                         has finished since core reset, bit 3 every macro
                                         passed the last run, bits 15:8 macro ``n`` failed the
                                         last run
3       ``FAIL``                  R      bits 7:0 row, bits 10:8 bank of the first failing
                                         read of the last run; bit 31 valid
8..15   ``SIGN0`` .. ``SIGN7``    R      signature of macro ``n`` from the last run
======= ========================= ====== ===================================================

The last run is the one whose march started last: from the start of a run's
march, ``STATUS`` bits 15:8, ``FAIL`` and the signatures follow that run,
while ``STATUS`` bit 3 keeps the result of the last finished run until this
one finishes.

A read or write of any other address, and a write to a register other than
``CONTROL``, is answered with status 3 and changes nothing. A write to
``CONTROL`` while a run or a clearing is in progress changes nothing and is
answered with status 0.

Memory BIST
-----------

A BIST run first stops dispatch from the command buffers, then waits until
every command already dispatched has given its verdict to the east buffers
and every bank is idle. It then runs March C- on all eight macros in
parallel, once for each of four data backgrounds, and finally clears every
record.

March C- is ``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``
over rows 0 to 255, where 0 stands for the background word and 1 for its
complement. Background ``k`` (``k`` = 0 to 3) is the nibble given by the
first four states of a four-bit Johnson counter (0x0, 0x1, 0x3, 0x7)
repeated 32 times to fill 128 bits. Every read is compared with the expected
word. A mismatch sets the macro's fail bit, and the first mismatch of the run
(the lowest bank if several fail in one cycle) is kept in ``FAIL``.

Each macro also compacts its read data into a 32-bit signature. The signature
is set to 0xFFFFFFFF when the run starts. For each read, in order, the read
word is folded to 32 bits by XOR of its four 32-bit slices (``d``), and the
signature ``s`` becomes ``{s[30:0], 1'b0} ^ (s[31] ? 32'h0040_0007 : 0) ^ d``.

A run of a good macro takes about 10,500 core cycles: 2,560 for each
background (ten operations a row) and about 260 for the clearing.

Record clearing
---------------

After every core reset and at the end of every BIST run, all 256 rows of all
eight macros are written with zero, which takes about 260 core cycles.
``STATUS`` bit 0 is 1 meanwhile. Commands that arrive during the clearing
after a BIST run wait in their buffer (see Command link).

Resets
------

Each reset pin is asynchronous at the pin and is synchronized into its own
domain, which then resets synchronously. A reset therefore reaches the
registers up to four cycles of its own clock after the pin is asserted, and
leaves them up to four cycles after the pin is released. The effects below
hold from the fifth cycle after assertion until the release reaches the
registers. ``core_rst_n`` must be held low for
at least 32 core cycles, and ``ring_rst_n`` for at least 4 ring cycles, so
that the other domain also sees it.

=============== ===========================================================
Reset           Effect
=============== ===========================================================
core alone      Every command buffer, queue, pipeline, east buffer and credit
                counter is emptied. Commands in flight are dropped without a
                verdict. No ``cmdN_credit`` or ``vrdN_valid`` pulse is sent,
                and ``cmdN_valid`` and ``vrdN_credit`` are ignored, while the
                reset lasts. The records are then cleared and the command
                credits granted. A ring access in progress is answered with
                status 2, unless its response had already been handed to the
                ring domain, in which case that response is sent. ``STATUS``,
                ``FAIL`` and the signatures return to zero.
ring alone      The node drops any packet in its stage and sends nothing while
                the reset lasts. A core-side access in progress finishes, and
                its response is discarded. Command traffic is not affected.
both            As both rows above.
=============== ===========================================================

After either reset the two sides of the register crossing each wait until
the other side's handshake level is low before they serve or send, so a
reset of one domain never replays an earlier access. After a ring reset, a
request that comes while the ring side still waits for the core side's
handshake is answered busy until the core side has finished the interrupted
access.

Test modes
----------

``test_mode`` is 0 in the functional and BIST modes and may change only while
``core_clk``, ``ring_clk`` and ``scan_clk`` are stopped low. If it goes to 1
and back with no ``scan_clk`` pulse, every register is left as it was. While it is 1
the synchronized resets are held inactive, and every register is clocked from
``scan_clk``. In shift (``scan_en`` 1) the flops are in four groups, and group
``g`` is clocked by ``scan_clk`` delayed by ``g`` ns. In capture (``scan_en``
0) all groups are clocked by ``scan_clk`` together. ``scan_en`` may change
only 5.5 to 7 ns after a rising edge of ``scan_clk``, and the tester skips
two ``scan_clk`` pulses at each change, so the next rising edge comes 12 ns
after the last. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``
inside group ``c / 4``.
