Seaboard-MTR interface
======================

Seaboard-MTR keeps the output-link set of each of 2,048 multicast groups in
step with link state and destination reachability. This page gives what you
see at the ports of the top ``mtr_top`` and of the repair slice ``mtr_slice``,
the register map, the resets, and the outcome wherever two requests meet on one
address or resource. All timing is in ``core_clk`` cycles unless a port is on
``cfg_clk``. A cycle number ``c`` means the cycle that ends with rising edge
``c``.

Top ports
---------

Port ``p`` of a 4-port bus uses bits ``[11p+10:11p]`` of ``lk_req_group`` and
``[128p+127:128p]`` of ``lk_rsp_links``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``lk_req_valid``
     - in
     - 4
     - core
     - lookup request per port
   * - ``lk_req_ready``
     - out
     - 4
     - core
     - port can accept, registered and gated by the core reset
   * - ``lk_req_group``
     - in
     - 44
     - core
     - group number (11 bits per port)
   * - ``lk_rsp_valid``
     - out
     - 4
     - core
     - response per port, in request order
   * - ``lk_rsp_links``
     - out
     - 512
     - core
     - the group's 128-bit active link set per port
   * - ``reach_valid``, ``reach_ready``
     - in, out
     - 1, 1
     - core
     - reachability message handshake
   * - ``reach_dest``
     - in
     - 6
     - core
     - destination device
   * - ``reach_mask``
     - in
     - 128
     - core
     - links over which the destination is reachable
   * - ``link_up``
     - in
     - 128
     - core
     - level per link, 1 when the link is trained
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - cfg
     - register access request and direction
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - cfg
     - word address and write data, stable from the rise of ``reg_req``
       until ``reg_ack`` rises
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - cfg
     - acknowledge, and read data valid while ``reg_ack`` is high
   * - ``irq``
     - out
     - 1
     - core
     - level interrupt, registered
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - core clock (889 ps) and its active-low reset
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1, 1
     -
     - register clock (10 ns, asynchronous) and its active-low reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains 0 to 7 on ``core_clk``, chain 8 on ``cfg_clk``

Lookups
~~~~~~~

A request is accepted in a cycle in which ``lk_req_valid[p]`` and
``lk_req_ready[p]`` are both high. Group ``g`` lives in slice ``g[1:0]`` at
index ``g[10:2]``. Without contention for its slice, the response to a request
accepted in cycle ``c`` is on ``lk_rsp_valid[p]`` and ``lk_rsp_links[p]`` in
cycle ``c + 7``. Each port's responses come back in request order and carry no
tag. ``lk_rsp_valid`` is high for exactly one cycle per accepted request, and
``lk_rsp_links`` of a port holds its last value while ``lk_rsp_valid`` is low.
During a core reset ``lk_rsp_links`` is not defined: it can show the sets of
lookups that the reset drops.

Each port has a two-entry skid buffer, so ``lk_req_ready`` is a register
output. Out of reset and its clear, ``lk_req_ready[p]`` is high in a cycle
exactly when the port's buffer held fewer than two entries after the previous
edge. When two or more ports address one slice in a cycle, the request crossbar
grants one of them per slice and cycle in round-robin order, and the others wait
in their buffers. Four requests that address four different slices are all
granted in the same cycle, so the engine sustains four lookups per cycle.

A lookup returns the active bank of its group as it stands at the lookup's
version read in cycle ``c + 3``: every flip whose write is made in cycle
``c + 3`` or before is seen, including a flip of the same group in that very
cycle.

Reachability and link state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A message is accepted when ``reach_valid`` and ``reach_ready`` are both high.
The intake writes both 64-bit halves of ``reach_mask`` into the copy of that
destination's mask that is not live, then flips the destination's epoch bit, so
the new mask becomes live. ``reach_ready`` is low from the cycle after an
acceptance until the flip, so one message is in the intake at a time.

``link_up`` is sampled every cycle. A change of any bit, or an epoch flip,
triggers a recompute pass over all 64 destinations. A trigger during a pass
sets one pending pass, which starts when the current pass ends.

For each destination ``d`` a pass reads the live mask, ANDs it with
``link_up`` and keeps the current pick if that link survives. Otherwise it
picks the first surviving link at or after the rotating start ``start[d]``,
wrapping at 127, and moves ``start[d]`` to the link after the new pick. A
destination with no surviving link becomes unreachable and keeps its pick
field. A pick is kept only while its destination is reachable, so a
destination that becomes reachable again takes the first surviving link from
its start. ``start[d]`` is ``2d mod 128`` after reset. A destination whose pick or
reachable state changed is marked dirty and its new pick is sent to the slices.

A group's link set is the OR, over its member destinations that are reachable,
of the one-hot code of each member's pick. A group with no reachable member has
an empty set.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``cfg_clk``:

1. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
   ``reg_req``. They must stay stable until ``reg_ack`` rises.
2. ``reg_ack`` rises when the access is done. For a read, ``reg_rdata`` is
   valid while ``reg_ack`` is high.
3. You lower ``reg_req``, and ``reg_ack`` falls after it. Raise the next
   request only after ``reg_ack`` is low.

An access to the core crosses to ``core_clk`` through request and acknowledge
synchronizers, so a register access takes about 5 ``cfg_clk`` cycles plus the
core time. Member and link-set accesses wait for their slice (see
`Contention`_). Every access ends within 128 core cycles of reaching the core
plus the crossings, or is aborted by a core reset.

An access that the front end has issued to the core when the core enters reset
is aborted. The front end withdraws its request to the core and completes your
access with ``reg_ack`` and ``reg_rdata`` = ``0xFFFF_FFFF``. An aborted write
may or may not have been made, and the core reset clears whatever it changed.
An aborted access is never replayed. A request that the front end has not yet
issued waits while the core is in reset or in its post-reset clear, and the
front end issues it once the core is ready. Only a request that you raise up
to the end of the ``cfg_clk`` cycle after the one in which ``core_rst_n``
falls can still be issued and then aborted, so a request raised in the first
``cfg_clk`` cycle after a 16-cycle core reset waits. Bit ``STATUS.reset_seen``
tells software that the core was reset.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An address or a bit that is not listed reads 0
and ignores writes, and every access to it is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4D54_5201``
   * - ``0x0001``
     - ``STATUS``
     - RO, W1C
     - [0] ``init_done`` (top clear and every slice), [1] ``pass_busy``,
       [2] ``repair_busy``, [3] ``reset_seen`` (set by every core reset,
       write 1 to clear)
   * - ``0x0002``
     - ``IRQ_STATUS``
     - W1C
     - [0] ``repair_done``, [1] ``dest_lost``. A bit that is set in the cycle
       of its write 1 to clear stays set.
   * - ``0x0003``
     - ``IRQ_ENABLE``
     - RW
     - [1:0], reset 0. ``irq`` is high while any enabled status bit is set
   * - ``0x0004``
     - ``REPAIR_CYCLES``
     - RO
     - [15:0] length of the last finished repair, saturating
   * - ``0x0005``, ``0x0006``
     - ``LOST_LO``, ``LOST_HI``
     - RO
     - destinations 31 to 0 and 63 to 32 that are unreachable now
   * - ``0x0100`` + ``d``
     - ``PICK``
     - RO
     - [6:0] pick of destination ``d`` (0 until its first pick), [8]
       reachable
   * - ``0x1000`` + ``2g`` + ``h``
     - ``MEMBER``
     - RW
     - half ``h`` of group ``g``'s 64-bit member bitmap (bit ``d`` is
       destination ``d``)
   * - ``0x4000`` + ``4g`` + ``w``
     - ``LINKSET``
     - RO
     - bits ``[32w+31:32w]`` of group ``g``'s active link set

A write of ``MEMBER`` half 0 stages the value in the slice of group ``g``. A
write of half 1 commits the staged low half and the written high half to group
``g`` as one 64-bit write, then refolds the group and flips its version. The
write is acknowledged after the flip, so every lookup accepted after
``reg_ack`` rises returns the new set. Write half 0 and then half 1 of the same
group. The staging register holds the last half 0 written to that slice and is
cleared by the core reset. A read of either half returns the stored bitmap, not
the staged value.

``repair_done`` is set when a repair ends: every slice has finished its sweep,
and no pass, pending pass or dirty mark remains. A repair starts at the first
trigger after the engine was idle. When ``repair_done`` is the only enabled bit
and is clear as the repair starts, ``REPAIR_CYCLES`` reads 4 less than the
cycles from the ``link_up`` change that started the repair to the rise of
``irq``, and 6 less than the cycles from the acceptance of the reachability
message that started it. ``dest_lost`` is set when a pass makes a reachable
destination unreachable.

Slice ports
-----------

Every slice port is on ``core_clk`` and registered inside the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``lk_req_valid``, ``lk_req_index``, ``lk_req_port``
     - in
     - 1, 9, 2
     - lookup of index ``lk_req_index`` for top port ``lk_req_port``
   * - ``lk_rsp_valid``, ``lk_rsp_port``, ``lk_rsp_links``
     - out
     - 1, 2, 128
     - response, four cycles after the request is at the slice inputs
   * - ``lk_hold``
     - out
     - 1
     - one-cycle request to withhold one grant to this slice
   * - ``upd_valid``, ``upd_kind``
     - in
     - 1, 2
     - update message: 0 pick, 1 sweep start, 2 sweep extend
   * - ``upd_dest``, ``upd_link``, ``upd_reachable``
     - in
     - 6, 7, 1
     - pick message fields
   * - ``upd_dirty``
     - in
     - 64
     - dirty destinations of a sweep message
   * - ``sweep_busy``
     - out
     - 1
     - a sweep lap or its writes are in progress
   * - ``init_done``
     - out
     - 1
     - post-reset clear finished
   * - ``acc_valid``, ``acc_write``, ``acc_addr``, ``acc_wdata``
     - in
     - 1, 1, 12, 32
     - register access, accepted when ``acc_ready`` is high
   * - ``acc_ready``
     - out
     - 1
     - slice can accept an access
   * - ``acc_rdata_valid``, ``acc_rdata``
     - out
     - 1, 32
     - completion of the access, with read data (0 for a write)
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock, and the top's synchronized reset (registered again inside)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Inside the slice, index bit 0 selects the SRAM of a pair and index bits 8:1 the
row. The slice access address is ``{space, index[8:0], word[1:0]}``: space 0 is
the member bitmap (``word[0]`` is the half and ``word[1]`` is ignored), space 1
the link set (``word`` is the 32-bit word). A write to space 1 changes nothing.
The top forwards ``MEMBER`` and ``LINKSET`` accesses to the slice of the group,
one access at a time. Every accepted access, a write to space 1 included, ends
with one ``acc_rdata_valid`` pulse. ``acc_ready`` is low from the acceptance
until that pulse, and low until ``init_done``.

A lookup presented at the slice inputs in cycle ``s`` is registered at edge
``s``, reads the version array with the flip bypass in cycle ``s + 1``, reads
its SRAM in cycle ``s + 2``, and leaves the response register in cycle
``s + 4``. Nothing stalls this pipeline.

A pick message writes the slice's copy of that destination's pick and reachable
bit. A sweep message (start and extend behave alike) ORs ``upd_dirty`` into the
slice's sweep vector and starts a full lap of 512 groups from the slice's
current position, whether the slice was idle or sweeping. ``sweep_busy`` is
high from the second cycle after the message reaches the slice inputs until the
lap has ended and every fold of it has been written and flipped. The sweep
vector is then cleared, except that a sweep message arriving in the cycle of
the clear keeps the old marks. The top sends a sweep message only after the
picks that it covers, on the same channel, and ignores ``sweep_busy`` for 6
cycles after sending.

A sweep visits one group per cycle at ``FOLD_WIDTH`` = 64 and one per two
cycles at 32. A group none of whose members is in the sweep vector is skipped,
which takes one cycle at either ``FOLD_WIDTH``. Otherwise its members' picks
are folded into a new set, which waits in the pending-write slot of its index
parity. A write goes to the bank that is not active in the cycle it is made
(the version bit read with the pending flip bypassed), and the version bit
flips at the same clock edge as the write. The two slots are independent, and
both can write on one edge, because the version array has one flip per cycle
for each index parity. A fold that finds its slot full waits.

When a pending write or a link-set read-back has lost its SRAM to lookups for
16 cycles in a row, ``lk_hold`` is high for one cycle, and again after each
further 16 losses. When ``lk_hold`` is high in cycle ``t``, the request
crossbar grants that slice no lookup in cycle ``t + 1``, so no lookup is at the
slice inputs in cycle ``t + 2`` and every SRAM of the slice is free of lookups
in cycle ``t + 4``.

Contention
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two or more ports on one slice in one cycle
     - One grant per slice per cycle, round-robin over the ports. The others
       wait in their skid buffers. Nothing is lost, and each port's responses
       stay in order.
   * - A lookup and a sweep write on one SRAM
     - The lookup reads. The write stays in its slot with its flip, so the
       lookup returns the old set, which is still active.
   * - A flip and a lookup of the same group in one cycle
     - The lookup whose version read falls in the cycle of the flip's write
       returns the new set.
   * - A member-bitmap commit during a sweep of that group
     - The commit writes the member SRAM before its refold reads it. The two
       folds of the group write in pipeline order, each to the bank that is
       inactive when it writes, so the refold's set is active at the end.
   * - An intake write and a recompute read on one mask copy
     - The recompute read wins and the write waits. The epoch flips only after
       both halves are written, and the flip triggers a pass. A recompute
       reads both halves of one destination from one copy, which no write
       changes between them.
   * - Link-set read-back against lookups
     - Lookups win. The read-back waits and counts into ``lk_hold``, so it
       ends within about 24 cycles at the slice.
   * - A member read or write against the sweep
     - The register access takes the member SRAM and the sweep waits one
       cycle.
   * - A reachability message and a link change together
     - Either trigger starts a pass, and the other sets the pending pass if it
       comes after the pass started. The picks after the last pass reflect
       both.
   * - A second link change during a repair
     - Its pass runs, or waits as the pending pass. Its sweep message starts a
       new full lap in every slice, so every group is folded again with the
       newest picks.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Each is
asserted at once through its synchronizer and released two clock edges after
the pin rises. All other registers reset synchronously. The slices take the
top's synchronized core reset through one more register.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles with the clock running
     - Resets the core. ``lk_req_ready`` and ``reach_ready`` fall in the
       cycle in which the pin falls. Accepted lookups without a response, a
       reachability message not yet flipped, pending picks, sweeps and writes
       are dropped, and the slices' copies of the picks are reset to
       unreachable. After the release, the slices clear bank A and the member
       bitmaps and the top clears both mask copies (about 260 cycles). The
       ports stay not ready until then. The top then runs one pass. It is a
       repair, so it sets ``repair_done``, and ``REPAIR_CYCLES`` reads 135. An
       outstanding register access is aborted as described above.
   * - ``cfg_rst_n`` alone
     - 4 ``cfg_clk`` cycles with the clock running
     - Resets the front end. ``reg_ack`` falls. An access that the core has
       captured is finished by the core, which then waits for the request to
       fall. After its reset the front end takes a request once ``reg_req``
       has been low at one of its ``cfg_clk`` edges since the reset began. A
       request held high through the whole reset is never taken, and one
       raised later during the reset, or in the first cycle after
       ``cfg_rst_n`` rises, is taken at the release. The front end issues it
       once the core's acknowledge is low. A write in flight lands once or
       not at all. At power-up, ``reg_req`` must be low at one ``cfg_clk``
       edge of the first cfg reset.
   * - Both together
     - both of the above
     - Both of the above. No access is outstanding afterwards.

No port accepts a transfer while the logic behind it is in reset or in its
post-reset clear. After the clear, ``lk_req_ready`` rises within 4 cycles of
``STATUS.init_done``.
