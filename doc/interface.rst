Ussel-HGE interface
===================

Ussel-HGE counts and sums histogram updates. Each core cycle it can accept one beat of
LANES request lanes (eight in this design), each lane naming one of 256 bins, a 16-bit
weight and an operation. On command it merges the bins into a result bank and streams
the 256 results out. Software controls it over APB on its own clock. This note gives
everything that is visible at the ports and registers, so that a testbench can be written
from it. How the block is built is in the plan.

Ports
-----

Every port is on the west or east edge. ``LANES`` is a parameter of the level ``hge``
(even, 6 to 10, set to 8). ``SCAN_CHAINS`` is the number of scan chains.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - core_clk
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``req_valid``
     - in
     - core_clk
     - a beat is offered
   * - ``req_ready``
     - out
     - core_clk
     - the beat is taken at this edge when both are high
   * - ``req_bin[8*LANES-1:0]``
     - in
     - core_clk
     - bin of lane k in bits ``[8k+7:8k]``
   * - ``req_weight[16*LANES-1:0]``
     - in
     - core_clk
     - weight of lane k in bits ``[16k+15:16k]``
   * - ``req_op[2*LANES-1:0]``
     - in
     - core_clk
     - operation of lane k in bits ``[2k+1:2k]``
   * - ``res_valid``
     - out
     - core_clk
     - a result beat is offered
   * - ``res_ready``
     - in
     - core_clk
     - the fabric takes the beat at this edge when both are high
   * - ``res_data[31:0]``
     - out
     - core_clk
     - result of one bin
   * - ``res_last``
     - out
     - core_clk
     - marks bin 255, the last beat of a bank
   * - ``pclk``
     - in
     - apb_clk
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - read data, valid with ``apb_pready`` in the access phase
   * - ``apb_pready``
     - out
     - apb_clk
     - low during an APB reset and its settling time (see Resets), else high
   * - ``apb_pslverr``
     - out
     - apb_clk
     - error response, valid with ``apb_pready``
   * - ``irq``
     - out
     - apb_clk
     - level interrupt, command done or dropped, or a flush waiting (release 2.1)
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in[SCAN_CHAINS-1:0]``, ``scan_out[SCAN_CHAINS-1:0]``
     - in, out
     - both
     - scan chains, stitched in the flow

Both resets are asynchronous at the pins and are synchronized in their own domain by two
flops, so each reset takes effect at the second rising edge of its clock after the pin
falls and ends at the second rising edge after it rises. Both clocks must run during
reset. ``pclk`` may stop while ``STATUS`` busy reads 0, outside reset. The exact edges at
the ports are given under Resets.

Requests
--------

A beat is accepted at a rising edge of ``clk`` where ``req_valid`` and ``req_ready`` are
both high. Every lane of the beat is taken together. The lane operations are:

.. list-table::
   :header-rows: 1

   * - ``op``
     - name
     - INT32 addend
     - FP32 addend
   * - 0
     - none
     - lane idle
     - lane idle
   * - 1
     - count
     - +1
     - +1.0 (0x3F800000)
   * - 2
     - add
     - weight, sign-extended
     - weight widened (weight << 16)
   * - 3
     - subtract
     - minus the sign-extended weight
     - widened weight with bit 31 inverted

The weight is INT16 in the INT32 format and BF16 in the FP32 format. An idle lane
takes no part in the beat. A beat whose lanes are all idle is accepted and changes
nothing.

``req_ready`` is high whenever the core is out of reset, its reset clear is done and no
command has closed the ingress. Once ``req_ready`` is high, it stays high until a command
closes the ingress or ``rst_n`` is asserted. The block never stalls an accepted beat, so a
steady stream of full beats gives eight increments every cycle whatever the bins.

Format
------

Every bin holds 32 bits. The format is a property of the epoch (the beats between two
commands) and is INT32 after a core reset. It changes only through the next-format field
of a flush or clear command, which takes effect when the command ends.

- INT32: sums wrap modulo 2^32.
- FP32: every addition rounds to nearest even. A subnormal input is taken as zero of
  its sign, and a result whose magnitude is below 2^-126 is returned as zero of its sign.
  A result whose rounded magnitude reaches 2^128 is infinity of its sign. Any NaN input,
  and the sum of two infinities of opposite sign, give the quiet NaN 0x7FC00000. A sum
  of two operands of opposite sign that cancels exactly is +0, and (-0) + (-0) is -0.

Bins are +0 (0x00000000) at the start of every epoch, in both formats.

Summing order
-------------

A result is bit-exact only with a fixed order of additions, which the reference model
(``model/hge_model.py``) also uses. Lane i is the leader of its bin in a beat when it is
active and no lower lane of the beat is active on the same bin. The members of leader i
are the active lanes j >= i on its bin.

- Each leader sums its members over a balanced tree of lane positions padded to 8
  (16 at ten lanes): ((x0+x1)+(x2+x3))+((x4+x5)+(x6+x7)). A position that is not a member
  contributes -0 in FP32 and 0 in INT32. An addition whose input positions all lie below
  the leader does not take place, and its other input is passed on unchanged.
- Leader i's sum is added to private copy i of the bin, after every earlier beat's sum for
  that copy and bin.
- At a flush, the result of a bin with copies c0 to c7 is
  (((c0+c1)+c2)+c3) + (((c7+c6)+c5)+c4). With L lanes the left group is c0 to c(L/2-1)
  in rising order and the right group c(L-1) down to c(L/2).

In INT32 the order does not change the result.

Commands
--------

Software writes a command word to ``COMMAND``. A flush merges the current epoch into a
result bank, clears the bins and starts a new epoch in the next format. A clear does the
same without a result. The core takes the command a few core cycles after the write and
keeps its own copy of the whole command word, which it uses until the command ends.

When the core can start the merge or the clear, it closes the ingress: ``req_ready``
falls, the beats in flight are drained, the bins are swept and ``req_ready`` rises again
when the new epoch starts. The command is then done. The epoch of a beat is decided by
``req_ready`` alone:

- a beat accepted at any edge before ``req_ready`` falls belongs to the ending epoch,
  including every beat accepted while a flush waits for a bank,
- a beat accepted at or after the first edge at which ``req_ready`` is high again belongs
  to the new epoch.

The two result banks are filled alternately, bank 0 by the first flush after a core
reset. A flush fills its bank only once the bank is empty, that is once the previous
contents of that bank have streamed out completely. If the bank is still full when the
flush is taken, the flush waits for it with ``req_ready`` high and the ingress open,
without any time limit. Beats accepted during the wait are added to the ending epoch
as usual. ``req_ready`` falls only once the bank is empty, and the flush then proceeds as
if it had just been taken. A clear needs no bank and closes the ingress as soon as it is
taken, whatever the stream does.

A flush completes within 1,200 core cycles, counted from the end of its APB write to
``req_ready`` rising, when its bank is empty on arrival or the stream takes a beat in
every cycle until it is. A clear completes within the same bound. A second command
written while a command is pending, including during the wait, is refused (see
Registers).

Results
-------

A filled bank streams out as 256 beats on ``res_data``, bin 0 first, with ``res_last``
on bin 255. Banks stream in the order in which they were filled. ``res_valid``,
``res_data`` and ``res_last`` hold while ``res_valid`` is high and ``res_ready`` is low.
A bank becomes empty when its bin 255 beat is taken. The results of a flush can be
streamed from the cycle in which ``req_ready`` rises at the end of the flush, after any bank
filled before it. While ``res_ready`` is high, a bank that can be streamed is offered within
two cycles, and its beats follow in every cycle.

Registers
---------

Registers are 32 bits at word addresses. Reads of bits that are not listed return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x48474503 (release 2.0: 0x48474501, release 2.1: 0x48474502)
   * - 0x004
     - ``COMMAND``
     - RW
     - [1:0] op (1 flush, 2 clear), [4] next format (0 INT32, 1 FP32). Reads the last
       accepted command word, 0 after an APB reset
   * - 0x008
     - ``STATUS``
     - RO
     - [0] busy, [1] core ready, [2] bank 0 full, [3] bank 1 full, [4] active format,
       [6:5] refusal cause (release 2.2)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - [0] done, [1] dropped, [2] wait (release 2.1)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [0] done, [1] dropped, [2] wait (release 2.1). Resets to 0x3

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose ``IRQ_ENABLE`` bit is set.
It is registered, so it changes at the ``pclk`` edge at which the status or enable bit
changes. Writing 1 to an ``IRQ_STATUS`` bit clears it, and a report that sets the bit at
the same edge wins, so the bit then reads 1.
An access to any other address, a write to ``ID`` or ``STATUS``, and a refused command
write complete with ``apb_pslverr`` high and change nothing, except that from release 2.2
a refused command write records its cause in ``STATUS`` (below). A refused command write
leaves ``COMMAND`` and the command that is pending as they were. Each access completes in
its access phase (``apb_pready`` high) except while ``apb_pready`` is low after an APB
reset.

A ``COMMAND`` write is accepted only when all of these hold. Otherwise it is refused with
``apb_pslverr``:

- the op field is 1 or 2,
- no command is pending (``STATUS`` busy reads 0),
- ``STATUS`` core ready reads 1.

Release 2.2 adds the refusal cause, ``STATUS`` bits [6:5]. It holds the reason for the last
refused ``COMMAND`` write since the last accepted ``COMMAND`` write or APB reset:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - value
     - cause
   * - 0
     - none
   * - 1
     - the op field is neither 1 nor 2
   * - 2
     - a command is pending (busy reads 1)
   * - 3
     - core ready reads 0

Where more than one condition fails, the cause is the first failing condition in the list
of conditions for acceptance. An op of 0 written while a command is pending therefore gives
1, and a flush written while a command is pending and core ready reads 0 gives 2. Busy and
core ready are taken as ``STATUS`` would read them at the ``pclk`` edge that completes the
write, which are the values that refuse it. The field is written at that edge, so a read in
the next transfer returns it. No transfer can read ``STATUS`` at that edge itself. Where
busy or core ready reads differently in the ``STATUS`` transfers just before and just after
a refused write of op 1 or 2, either cause 2 or cause 3 is therefore correct for it. A refused write after another replaces the cause. An accepted ``COMMAND`` write
clears the field at the edge that completes it, and an APB reset clears it. A core reset
alone leaves it as it was. Every other access leaves it as well, reads of ``STATUS`` and
the other accesses that end with ``apb_pslverr`` (other addresses, writes to ``ID`` or
``STATUS``) included. Software written for an earlier release that compares ``STATUS`` as
a whole word must mask bits [6:5].

``STATUS`` fields:

- busy is 1 from the accepted ``COMMAND`` write until the command is reported done or
  dropped and the core has released it. A read in the transfer right after the write
  already returns 1. It stays 1 through the whole wait of a flush for its bank. After an
  APB reset, busy shows the core's own state from the first access, and reads 1 while
  the core still carries out a command that it took before the reset.
- core ready is 0 while the core is in reset or clearing its copies after reset. A
  command write is refused while it reads 0.
- bank 0 full and bank 1 full are 1 from the end of the flush that filled the bank until
  its last beat is taken. During the wait of a flush both read 1. active format is the
  format of the current epoch, and changes only when the new epoch starts.

Core ready, the two bank full bits and active format are each synchronized to ``pclk`` on
their own, so two of them can change in different APB cycles. A read in the second APB
cycle after a field changes in the core, or later, returns the new value. A core reset
changes these fields in the core at the first rising edge of ``clk`` after it takes effect.

``IRQ_STATUS`` done is set at the first ``pclk`` edge at which the APB side, having seen
the end of its own pending command, sees the core's busy and acknowledge both low again.
This edge comes no later than the eighth rising edge of ``pclk`` after ``req_ready``
rises at the end of the command. From that edge ``STATUS`` busy reads 0, and ``irq``
rises at the same edge if done is enabled. A ``COMMAND`` write in the first APB cycle
after ``irq`` rises is therefore accepted, provided core ready reads 1. In release 2.0 no
interrupt is raised during the wait of a flush. Release 2.1 reports the wait with its own
bit, below.

Release 2.1 adds the wait bit. ``IRQ_ENABLE`` bit 2 resets to 0, so software written for
release 2.0 sees no new interrupt, provided that it writes 0 to the bits that release 2.0
does not list. A write of 1 to ``IRQ_ENABLE`` bit 2 enables the wait interrupt. The core takes a command no later than the fourth
rising edge of ``clk`` after the ``pclk`` edge that completes its ``COMMAND`` write. A flush waits when its bank is still
full after the ``clk`` edge at which the core takes it, that is, when bin 255 of that bank
has not been taken at or before that edge. The wait starts at that edge and ends at the
edge at which bin 255 is taken, so it lasts one ``clk`` cycle or more. ``req_ready`` falls
at the next edge. A flush that does not wait drops ``req_ready`` at the first edge after
the core takes it, one edge earlier than a flush that waits one cycle. For a flush written since the last APB reset:

- ``IRQ_STATUS`` wait is set exactly once for every flush that waits, however short the
  wait, no later than the fourth rising edge of ``pclk`` after the wait starts. ``irq``
  rises at the same edge if wait is enabled.
- It is never set for a flush that finds its bank empty when the core takes it, nor for a
  clear.
- Wait is set at an earlier ``pclk`` edge than done of the same flush, because the drain
  and the 128-cycle sweep that follow the wait take more than 16 APB cycles.

Resets during a wait follow the rules for done and dropped:

- A core reset that takes effect during a wait withdraws the flush, which is reported as
  dropped. Wait is set for it as well when at least three rising edges of ``pclk`` fall
  between the start of the wait and the edge at which the core reset takes effect. After
  a shorter wait it may or may not be set. When it is set, it is set at an earlier edge
  than dropped.
- An APB reset clears the wait bit with the rest of ``IRQ_STATUS``. The core carries the
  waiting flush out, and neither wait nor done is reported for it. A flush written before
  the APB reset and taken after it is not reported either.

Dropped is set when a pending command is withdrawn because the core was reset. It is set
no later than the fifth rising edge of ``pclk`` after the core reset takes effect, and
``STATUS`` busy reads 0 no later than the next edge. A command is reported exactly once, as
done or as dropped, unless an APB reset clears the report. Where the end of a command and
a core reset are seen in the same APB cycle, the command is reported as done. A command
that ends at the ``clk`` edge at which a core reset takes effect is reported once, as done
or as dropped.
A command that the core completes after an APB reset raises no interrupt (see Resets).

Resets
------

A reset of one domain alone leaves the other running.

Core reset alone (``rst_n``):

- The reset takes effect at the second rising edge of ``clk`` after ``rst_n`` falls.
  ``req_ready`` and ``res_valid`` are still high, where they were, up to that edge and
  fall just after it. While ``req_ready`` is high, a beat offered at the first or the
  second rising edge after ``rst_n`` falls is therefore accepted, and it is then
  discarded with the rest of the epoch. From the third edge on no beat is accepted and no
  result is offered until the sweep after the reset ends. A beat can first be accepted at
  the 132nd rising edge of ``clk`` after the reset ends.
- All beats in flight are discarded. The bins are cleared by a 128-cycle sweep, the
  format becomes INT32 and both banks become empty. The next flush fills bank 0.
- A readout in progress ends without ``res_last``, so the fabric's receive port must
  share the core reset.
- The APB registers keep their values. A command that is pending is withdrawn and
  reported as dropped. This includes a flush waiting for its bank, whose beats are
  discarded like any others. A command that was taken by the core before the reset may
  have been partly carried out. Only the dropped report is given for it.
- After the reset, and only once its clear sweep has ended, the core takes a command only
  after the request has been seen low, so a command is never carried out twice. The
  sweep keeps core ready low for 16 APB cycles, so the APB side always sees it fall.
- ``rst_n`` must be held low for at least three ``clk`` cycles, and ``presetn`` for at
  least three ``pclk`` cycles.

APB reset alone (``presetn``):

- The APB registers return to their reset values and ``IRQ_STATUS`` is cleared.
  ``apb_pready`` falls at the second rising edge of ``pclk`` after ``presetn`` falls and
  rises at the fourth rising edge after ``presetn`` rises. The two edges after the reset
  ends let the status synchronizers carry the core's state, so the first access
  completes against it. An access while ``apb_pready`` is low waits, and an access in the
  first cycle after it rises completes normally. A ``COMMAND`` write there is accepted
  when the core is idle.
- A command that the core has taken, including a flush waiting for its bank, is carried
  out to its end with the command word that the core took, even though ``COMMAND`` now
  reads 0. That completion sets no bit of ``IRQ_STATUS`` and is seen only as ``STATUS``
  busy falling. Busy reads 1 until the core has released the command, and a new command
  write is refused until then.
- An accepted ``COMMAND`` write that completes before ``apb_pready`` falls is carried out
  with its written word, also when the core has not yet taken it, and no report is given
  for it.
- The core, the stream and the ingress carry on unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - lanes of one beat on one bin
     - summed in the tree order above and added once to the leader's copy
   * - beats close together on one bin or one copy word
     - each beat's sum is added after every earlier beat's, with no gap needed between
       them. The two bins of a copy word (2w and 2w+1) are independent
   * - a command against beats in flight
     - every beat accepted before ``req_ready`` fell belongs to the ending epoch, and
       none after it
   * - a flush against a bank still streaming
     - the flush waits with ``req_ready`` high until that bank has streamed bin 255, then
       closes the ingress and fills it. Beats accepted meanwhile join the ending epoch
   * - a command write against a pending command, also during the wait of a flush
     - refused with ``apb_pslverr``. The pending command is unchanged
   * - a command write while the core is in reset or clearing
     - refused with ``apb_pslverr``
   * - a pending command against a core reset
     - withdrawn and reported as dropped
   * - a taken command against an APB reset
     - completed by the core with its own copy of the word, with no interrupt
   * - a flush that waits against a core reset (release 2.1)
     - dropped is reported. Wait is reported before it when three ``pclk`` edges of the
       wait came before the reset took effect, else it may be missing
   * - a write of 1 to ``IRQ_STATUS`` wait at the edge that sets it (release 2.1)
     - the bit stays set
   * - an APB access during an APB reset
     - waits with ``apb_pready`` low, then completes against reset values
   * - an APB access in the first cycle after an APB reset
     - completes normally
   * - an APB access during a core reset
     - completes normally. A command write is refused
   * - a beat offered in the first cycle that ``req_ready`` is high after a reset or a
       command
     - accepted, and counted in the new epoch

The dual-copy derivative (``hge_dual``)
---------------------------------------

``hge_dual`` (release 3.0) is a derivative of release 2.2 with two private copies of the
bins for each lane, used alternately by epoch, so that a flush or a clear never closes the
ingress. Its ports, their clocks and timing, the lane operations, both formats, the summing
order, the result stream, the APB protocol, the registers of release 2.2 (with the wait
interrupt and the refusal cause) and both resets are those given above. This section gives
every place where it differs, and each difference is marked *(hge_dual)*. Where this
section is silent, the rules above hold.

Epochs and the epoch edge *(hge_dual)*
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the core takes a flush or a clear, the current epoch ends at one rising edge of
``clk``, the epoch edge E. E is the first rising edge of ``clk`` after the edge at which the
core takes the command, and it is the fourth or the fifth rising edge of ``clk`` after the
``pclk`` edge that completes the accepted ``COMMAND`` write (never later than the fifth).

- A beat accepted at an edge before E belongs to the ending epoch. A beat accepted at E or
  after it belongs to the new epoch. This replaces the rule that ``req_ready`` decides the
  epoch.
- The new epoch uses the command's next format from E on. A beat accepted at E or after is
  decoded and summed in the new format, and a beat accepted before E in the old format,
  whatever the other beats in flight.
- E is not visible at the ports. The number of beats that the ending epoch holds is given
  by ``EPOCH_BEATS`` (below), so software can tell exactly which beats a result holds.
- A flush whose bank is still full when the core takes it still has its epoch edge at E.
  It waits for the bank with the ingress open, as above, but the beats accepted during the
  wait belong to the new epoch *(hge_dual)*. The wait delays only the merge of the ending
  epoch into the bank. The rules of the wait interrupt (``IRQ_STATUS`` wait) are unchanged.

Ready *(hge_dual)*
~~~~~~~~~~~~~~~~~~

``req_ready`` is high whenever the core is out of reset and its reset clear is done. No
command lowers it: it stays high through every flush and clear, including the wait of a
flush for its bank. Only ``rst_n`` lowers it, as given under Resets. A steady stream of
full beats therefore gives eight increments in every cycle also across commands, and with
a flush after every 2,048 full beats.

Command end, busy and done *(hge_dual)*
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After E the core merges the ending epoch into the flush's bank, or discards it for a clear,
and clears the copies that held it. The command ends when those copies are clear, and the
core then raises its acknowledge. Busy, done and the rules for the ``COMMAND`` write are
as given under Registers, with the command's end in place of ``req_ready`` rising:

- ``STATUS`` busy reads 1 from the accepted ``COMMAND`` write until the command is reported
  done, and ``IRQ_STATUS`` done is set no later than the eighth rising edge of ``pclk``
  after the command ends.
- A ``COMMAND`` write while busy reads 1 is refused with ``apb_pslverr`` and cause 2, also
  during the merge and the clearing of the ending epoch. So the copies of an epoch are
  always clear before the core can start another.
- A flush completes within 1,200 core cycles, counted from the end of its APB write to
  ``STATUS`` busy reading 0 (the done edge), when its bank is empty on arrival or the
  result stream takes a beat in every cycle until it is. A clear completes within the same
  bound. The ingress plays no part in either bound.
- A flush's bank can be streamed from the cycle in which its bank full rises in the core
  (see Format and status), in place of ``req_ready`` rising. While ``res_ready`` is high
  and no bank filled before it is left to stream, its first beat is offered before the
  done edge.

``EPOCH_BEATS`` *(hge_dual)*
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x48474430 *(hge_dual)*
   * - 0x014
     - ``EPOCH_BEATS``
     - RO
     - [31:0] beats of the epoch that the last reported command ended *(hge_dual)*

- The core counts the beats accepted in each epoch, modulo 2^32. A beat whose lanes are all
  idle counts. The count starts at 0 when the core's reset clear ends and at each E, and
  the count of the ending epoch is kept at E.
- ``EPOCH_BEATS`` is loaded at the ``pclk`` edge that sets ``IRQ_STATUS`` done for a
  command, with the number of beats accepted from the start of the epoch that the command
  ended up to the edge before its E. For a flush this is the number of beats in its
  results, and for a clear the number of beats it discarded. The value then holds until the
  next command is reported done, so it is valid from the edge at which ``STATUS`` busy
  reads 0 until the next accepted ``COMMAND`` write is reported done.
- An APB reset sets it to 0. A core reset alone leaves it as it was. A command reported as
  dropped, and a command that completes after an APB reset and so is not reported, do not
  load it.
- A write to ``EPOCH_BEATS`` completes with ``apb_pslverr`` high and changes nothing.

The epoch of the first flush after a core reset starts at the first edge at which
``req_ready`` is high after the reset.

Format and status *(hge_dual)*
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The format changes at E, with the ingress open. An epoch's results are summed and merged
  in that epoch's format, whatever format the next epoch uses.
- ``STATUS`` active format shows the format of the epoch whose beats are being accepted. It
  changes at E, seen through its synchronizer, so a read in the second APB cycle after E
  or later returns the new format. During a flush's wait it therefore already shows the
  new epoch's format.
- Bank full rises when the merge has written the bank, before the command ends, so the
  bank's first beats can be offered before ``STATUS`` shows it. The refusal cause and
  ``IRQ_STATUS`` are as in release 2.2.

Resets *(hge_dual)*
~~~~~~~~~~~~~~~~~~~

- A core reset alone clears both copies of every lane in one 128-cycle sweep and starts
  the first epoch in INT32. As above, it discards all beats in flight, empties both banks,
  withdraws a pending command as dropped, and keeps ``req_ready``, ``res_valid`` and core
  ready low until its sweep ends. A beat can first be accepted at the 132nd rising edge of
  ``clk`` after the reset ends. This holds also when the reset takes effect between the
  command's take and E, during the merge of the ending epoch, or during the wait of a
  flush.
- An APB reset alone at any point of a command, before E or after it, during the merge or
  during the wait of a flush, leaves the core to carry the command to its end with the word
  that it took, as above. The command is not reported and does not load ``EPOCH_BEATS``.
- An APB access in the first cycle after an APB reset completes normally, and a ``COMMAND``
  write there is accepted when the core is idle. After a core reset, a beat offered in the
  first cycle that ``req_ready`` is high is accepted and counted in the first epoch.

Where requests meet *(hge_dual)*
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a command against beats in flight
     - every beat accepted before E belongs to the ending epoch, and none accepted at E or
       after it. Beats on the same bin on both sides of E never add into each other
   * - a format change against beats in flight
     - each beat is summed in the format of its own epoch
   * - a flush against a bank still streaming
     - the epoch ends at E, the ingress stays open, and beats accepted during the wait
       belong to the new epoch. The merge waits for the bank's bin 255 to be taken
   * - a command write while the ending epoch is merged or cleared
     - refused with ``apb_pslverr`` and cause 2
