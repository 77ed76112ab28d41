Memory protocol
===============

The match finder keeps its history in two kinds of two-port SRAM. The window
holds one 8-byte input word per row (row = word number mod 1,024), with
consecutive rows in two banks, so a search read of rows r and r+1 touches each
bank once. Each of the eight hash banks is a 512x32 macro whose entries hold a
position, a tag and a valid bit under a (32,26) SEC-DED code. The datapath, the
scrubber and the rebuild engine share the ports of these macros by the rules in
this chapter. The rules were settled with two Murphi models that are checked
before the RTL is written.

Port users
----------

Every port has exactly one user in a cycle. The datapath always wins, and the
other users take a port only in a cycle that the datapath leaves free.

.. table:: Port users, in order of priority

   ======  ====  =========================================================
   Memory  Port  Users
   ======  ====  =========================================================
   window  A     search read (SELECT), scrub read, rebuild read
   window  B     IN write, scrub write-back
   hash    A     lookup (ARB)
   hash    B     insert (CHECK), scrub read or write-back or invalidate,
                 rebuild write
   ======  ====  =========================================================

After the late change the rebuild read goes ahead of the scrub read on window
port A, except in the slot of a forced bubble.

Normal operation
----------------

A lookup drives the winner's index to hash port A in ARB, and the macro
registers it at the edge that ends ARB. The output is captured beside the macro
at the end of READ. CHECK decodes the entry, compares the tag and forwards, and
the winner's new entry is written through port B at the edge at which the word
leaves CHECK.

Two rules keep the lookup data current.

* Same-row rule. A port A read whose row is written through port B at the same
  edge discards the macro's output and error flags and takes the data being
  written. In the window the data is loaded into the capture or parking
  register. No read ever waits for this rule.
* Snoop. From the edge at which its address is registered until the edge at
  which it leaves CHECK, every lookup records each port B write to its bank and
  index (insert, write-back, invalidate, rebuild write), and the newest one
  replaces the macro data.

With both rules, the entry that CHECK uses is always the bucket's content in
that cycle. The pipeline model asserts this at every insert. A lookup that
takes an injected write by forwarding gets its data without the mask, so only a
later read of the macro sees the error.

The search port loop takes two cycles. SELECT registers a read at the edge that
ends it, SEARCH captures rows r and r+1, and COMPARE decides the read of the
word then in SELECT, which is the read after the one in flight. The decision is
continue (same distance), start new (the word's eligible candidate) or yield.
The selector yields only when the word has neither.

Holds
-----

While the output buffer is full, HASH to PACK keep their contents. A lookup or
search read in flight stays in its capture (parking) register, and the snoop
stays open. CHECK does not insert and SELECT issues no read, so hash port A,
hash port B and window port A are free for the scrubber and the rebuild engine
throughout a hold. IN keeps writing window port B while its buffer has room.

Forced slot
-----------

Each port has a refusal count. It counts the consecutive cycles in which a
scrub read, a write-back, a rebuild read or a rebuild write was pending on that
port and was not granted. When any count reaches THRESHOLD (1,024, or 256
after the late change), IN neither accepts nor passes a word in the next cycle,
whatever its buffer holds, and all counts restart. The bubble frees each
datapath port as it passes, and the scrubber takes every port it has pending as
the bubble reaches it. The rebuild engine takes a port that the scrubber does
not need.

.. table:: Where the bubble frees each port (F is the forced cycle)

   =====  =============  ==========
   Cycle  Bubble in      Port freed
   =====  =============  ==========
   F      IN             window B
   F+1    ARB            hash A
   F+3    CHECK          hash B
   F+5    SELECT         window A
   =====  =============  ==========

A scrubber request is therefore refused for at most THRESHOLD cycles, plus five
until the bubble reaches window port A, plus any hold, during which the ports
are free. If a forced slot comes during a hold, only IN stops, because the
other ports are free already.

Errors
------

Every read decodes its entry. A single error is corrected for use and counted.
A double error is counted and handled as the table gives.

.. table:: Action on an error

   ==============  =================================  ==========================================
   Found by        Single error                       Double error
   ==============  =================================  ==========================================
   hash lookup     no write-back, the insert          candidate dropped, the insert rewrites
                   rewrites the bucket                the bucket
   hash scrub      write-back of the corrected entry  bucket written invalid with a correct
                                                      code, then queued for rebuild
   window search   no write-back; the scrubber's      dictionary start moved past the row;
                   next pass corrects the row         the scrubber's next pass recodes it
   window scrub    write-back of the corrected row    dictionary start moved past the row,
                                                      then the row recoded
   ==============  =================================  ==========================================

These rules apply to all of the cases.

* A write-back, an invalidating write or a recode is dropped if any writer
  (IN, insert, scrubber or rebuild engine) wrote the row at or after the edge
  of the scrub read that found the error.
* A bucket is queued for rebuild when its invalidating write is made, never
  earlier. A dropped invalidate queues nothing.
* The dictionary start moves past a bad window row before the recoded row is
  written, and only if the row still holds the word that was read. It never
  moves back. Candidates whose source lies before the new start are dropped at
  COMPARE, and an active match ends at its last verified byte.

Rebuild
-------

The rebuild engine scans the dictionary with the window reads that it is given,
then writes each queued bucket with the newest position that selects it. The
datapath checks, in the cycle it grants the rebuild write on hash port B,
whether an insert wrote that bucket since the scan started. If one did, the
write is dropped. A bucket pushed during a scan waits for the next scan.

Models
------

You run both models with ``make -f model/model.mk`` (the root ``make model``
calls it). Rumur must be installed (``apt-get install rumur``). Each model is
translated into C in ``build/model/``, compiled and run with four threads, and
the make fails if a model reports an error or does not finish within 300 s.
``make -f model/model.mk seeded`` builds each model with its seeded bug and
fails unless both models catch it.

.. table:: Model runs (four threads)

   ===========  ===============================  ==========  ========
   Model        Size                             States      Run time
   ===========  ===============================  ==========  ========
   messages.m   1 bucket, 1 row, THRESHOLD 2     600,570     2 s
   pipeline.m   2 buckets, 2 rows, 2 lanes,      4,522,981   133 s
                THRESHOLD 2, 2 words in flight
   ===========  ===============================  ==========  ========

messages.m
   The scrubber, the datapath, the rebuild engine and the truncation logic
   exchange one message at a time through one slot per direction (read request,
   grant, read data, write-back, done, dropped, push, scan request, scan data,
   rebuild write, truncate, truncated). A message that a state does not expect
   is an error. Inserts are a level per bucket, set by the datapath and seen by
   the rebuild engine, because the datapath can never wait for a handshake. The
   datapath may refuse the scrubber and the rebuild engine, each up to
   THRESHOLD times in a row. The model checks that no bucket holds a stale
   entry, that an invalid bucket is always queued for rebuild, that no
   recoded row is compared, that both requesters are served (a bounded wait of
   four refusals) and that a queued rebuild ends.

pipeline.m
   One hash bank and the window, edge by edge, from IN to COMPARE. It has the
   port tables above, the same-row rule, the snoop, parking in holds, the
   forced-slot bubble, scrub reads and write-backs, invalidates, repairs,
   truncation and the rebuild engine. Positions are kept as ages (words back
   from the head), so the state does not depend on the absolute word number.
   Upsets arrive one at a time, whenever no other error is in play. The model
   checks one user per port, that a lookup never misses a write, that no
   bucket holds an entry older than the newest insert to it, that an invalid
   bucket is queued for rebuild while its newest insert is in the dictionary,
   that no wrong row is compared, that no wrong data lies inside the
   dictionary, and that the scrubber (and the repair) takes its port at every
   bubble.

The pipeline model is run with the rebuild read behind the scrub read. With
``REBUILD_FIRST`` set to true (the late change) it also passes, with the same
4,522,981 states in 137 s. The equal count means that the model never has a
scrub read and a rebuild read pending at a yield, so the order of the two is
not really exercised there.

The pipeline model leaves out the following. Each of these cuts was needed to
finish within five minutes, because at three rows or with ghost wait counters
the model passed 12 million states and was stopped.

* PACK and the output buffer. A hold is a free input in every cycle that has a
  word in the pipeline.
* The HASH register is merged into the IN buffer, and ARB's choice of the lowest
  lane is made as the word is loaded.
* At most two words are in flight, so dense traffic (an insert or a search
  read in every cycle) is not reached. Rebuild starvation under dense traffic
  is checked in messages.m only.
* Row r+1 of a search read is not captured. It lies in the other bank and
  follows the same rules as row r.
* Upsets go to bucket 0 and to the window rows only. Bucket 1 behaves as
  bucket 0 does.
* The rebuild scan reads the right number of rows, but its result is taken
  from the model's record of the newest insert rather than from the rows read.
  Errors on rebuild reads are not modelled.
* The scrubber may start a read in any idle cycle (any SCRUB_INTERVAL), and it
  picks any window row. The bound on its wait is checked structurally (the
  bubble serves it) instead of by a wait counter.
* Tags are not compared, and the match outcome at COMPARE is a free input.
* Frames are not modelled, and the dictionary is the window less the rows cut
  by truncation.
* The models keep a repair path that the RTL does not have: an error that a
  search read finds is written back, or its row recoded, by the scrubber as a
  repair, one row at a time. In the RTL a search read writes nothing back, and
  the scrubber's next pass corrects or recodes the row.

Decisions
---------

The plan left these points open. The models were run with the choices below.

.. table:: Decisions taken

   ================================  ==============================================
   Point                             Decision
   ================================  ==============================================
   Cancel rule for invalidates and   Same as for single-error write-backs
   recodes                           (dropped if the row was written since the read)
   Time of the rebuild push          When the invalidating write is made
   Writers that cancel a write-back  All of them, rebuild writes included
   Search-found write-backs          In the models, done by the scrubber as
                                     repairs, one row at a time. The RTL has none
                                     and leaves the row to the scrubber's next pass
   Rebuild starvation                Rebuild reads and writes count toward the
                                     forced slot like scrub requests
   Rebuild write against an insert   Checked by the datapath when the write is
                                     granted, not by the rebuild engine beforehand
   Order of truncation and recode    Start moved first, recode written after
   Forced slot in a hold             Only IN stops
   Push during a scan                Waits for the next scan
   When an insert is written         At the edge at which the word leaves CHECK,
                                     so a held CHECK writes nothing
   ================================  ==============================================

Counterexamples
---------------

Each case below was found by a model, then removed by the decision named. The
four cases that the design review lists as L3 to L5 are phases of the testbench
runs under the names given, and the testbench description says what the ports
show of each.

``collision_scrub_invalidate_insert`` (pipeline.m, "newest insert lost")
   Bucket 0 holds a double error. The scrubber reads bucket 0 through port B in
   the same cycle as a lookup of bucket 0 reads it through port A. In the
   decode cycle the bucket is queued, and the rebuild starts. The lookup's
   insert then writes bucket 0, which marks it as inserted for the rebuild.
   The invalidating write follows in the next free port B cycle and destroys
   the insert. The rebuild skips bucket 0 because of the insert, so the bucket
   stays invalid while its newest position is in the dictionary. Fixed by the
   cancel rule and the late push.
   Bench: the ``collision`` run.

``collision_compare_repair_in_write`` (pipeline.m, "wrong data in the dictionary")
   The oldest window row holds a double error, and a search read captures it.
   At the edge at which COMPARE hands the recode to the scrubber, IN writes a
   new word into the same row. The recode is written in the next cycle over the
   new word, inside the dictionary. Fixed in the models by tracking writes from
   the search read through the hand-off edge. The RTL has no repair path, so
   the case does not arise there.

``repair_two_rows`` (pipeline.m, assertion on a second repair)
   The scrubber corrects a single error in one row while a search read has
   already captured it. A second single error in another row is captured by
   the next search read. COMPARE hands over two repairs for two rows in
   consecutive cycles. Fixed in the models by dropping the second repair (the
   scrubber finds that error later). The RTL has no repair path, so the case
   does not arise there.

``collision_scrub_writeback_rebuild`` (messages.m, "newest insert lost")
   A bucket is invalidated and queued. Before the rebuild writes it, a single
   error in the invalid entry is read by the scrubber. The rebuild write lands,
   then the scrubber's write-back of the invalid entry overwrites it, and no
   rebuild is queued any more. Fixed by counting rebuild writes as writers for
   the cancel rule.
   Bench: the ``collision`` run reaches the re-read of the queued bucket, but
   not the rebuild write between that read and its write-back.

``rebuild_starved_by_search`` (messages.m, "rebuild engine not served")
   A bucket is queued and the rebuild asks for a scan read. The selector never
   yields, and the rebuild request does not count toward a forced slot, so the
   rebuild waits for ever. Fixed by counting rebuild refusals.
   The RTL does not count rebuild refusals yet (design review, L5). Bench: the
   ``hash_errors`` run shows the wait and the rebuild that follows.

``collision_rebuild_write_insert`` (messages.m, "stale entry in a bucket")
   The rebuild engine sees no insert and sends its write. An insert to the same
   bucket comes before the write is granted, and the rebuild write then puts
   the older position over it. Fixed by the check at the grant.
   Bench: the ``hash_errors`` run.

``scrub_double_window_order`` (messages.m, "garbage row compared")
   The scrubber finds a double error in a window row and sends the truncation
   and the recode together. The recode is written first, and COMPARE reads the
   recoded row while it is still inside the dictionary. Fixed by moving the
   start before the recode.

Pushing the bucket at detection instead of at the invalidating write was also
tried in messages.m. It passed there, because the cancel rule already drops the
invalidate after any write, and it was rejected only because of
``collision_scrub_invalidate_insert``.

Seeded bugs
-----------

Each model has one seeded bug behind ``SEEDED_BUG``. ``make -f model/model.mk
seeded`` sets it and expects both models to fail.

* messages.m ignores the cancel rule for write-backs. It fails with "garbage
  row compared" after 651 states (a recode lands on a row that IN has
  rewritten).
* pipeline.m turns off the snoop of the lookup in READ. It fails with "lookup
  missed a write" after 853 states, where two words select the same bucket
  one cycle apart.
