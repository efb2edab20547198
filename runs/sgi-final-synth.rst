Both revisions synthesised, and the base revision checked against the base RTL
===============================================================================

The source of d9d17c9 builds both revisions. We synthesised each level of
each revision with the project's flow on two threads, and the base RTL
before the SGIs (main at aa5840f, unpacked with ``git archive`` into a
scratch folder) the same way:

::

   make build/vrd_quad/1_synth.v FLOW_THREADS_quad=2
   make build/vrd_quad/1_synth.v FLOW_THREADS_quad=2 REVISION=final

and likewise for ``vrd_engine`` and ``vrd_cluster``. A second synthesis of
the base RTL's engine gave the same 36,793 cells, so the flow repeats itself.

.. list-table:: Cells and area as synthesised
   :header-rows: 1

   * - Level
     - Base RTL (aa5840f)
     - Base revision (d9d17c9)
     - Final revision (d9d17c9)
   * - ``vrd_quad``
     - 56,912 cells, 13,086 um2, 6,938 flops
     - 56,961 cells, 13,167 um2, 6,938 flops
     - 61,354 cells, 13,555 um2, 7,565 flops
   * - ``vrd_engine``
     - 36,793 cells, 6,913 um2, 5,754 flops
     - 38,313 cells, 7,000 um2, 5,754 flops
     - 38,695 cells, 7,048 um2, 5,754 flops
   * - ``vrd_cluster``
     - 9,921 cells, 1,361 um2, 2,347 flops
     - 9,841 cells, 1,348 um2, 2,347 flops
     - 9,885 cells, 1,355 um2, 2,351 flops

The final revision's engine holds only the drop of SGI events, not the SGI
beat, so its row is not the final engine's size.

Equivalence of the base revision
--------------------------------

The base revision's netlists are not those of the base RTL (the engine has
1,520 more cells), although the flow repeats itself, so the difference
comes from the source. We therefore checked the RTL formally. For each
level, a Yosys script reads the base RTL's files and then this source's
(``read_slang`` with no define, the partitions as black boxes at the top),
flattens both, maps memories to flops, and runs ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_status -assert``. The top's first run
left 2,147 points unproven, all behind the partitions' black boxes, which
Yosys kept as two cells each because only this source's instances carried
``REVISION``. The SRAMs are black
boxes and the kit's clock gate is replaced by its AND function, so the
enables of every gate are compared as well. The script is not part of the
repository.

.. list-table::
   :header-rows: 1

   * - Level
     - Equivalence points
     - Result
   * - ``vrd_engine``
     - 9,788
     - all proven
   * - ``vrd_quad``
     - 21,243
     - all proven
   * - ``vrd_cluster``
     - 5,883
     - all proven, with the partitions' ``REVISION`` removed from their
       black-box instances (as ``flow/synth.tcl`` does) and
       ``equiv_struct`` between ``equiv_simple`` rounds to merge them
   * - ``vrd_engine``, one operator changed in a copy
     - 9,788
     - fails: ``Found 3 unproven $equiv cells in 'equiv_status -assert'``

The changed copy gates the dispatcher's queue head with ``!head.index[6]``
in the base branch, which drops nothing on any event that the router sends
but is a different function of the head. The netlist differences therefore
come from ABC, which maps the regrouped expressions (wire aliases and
constant terms in the ``g_base`` branches) differently. Sign-off figures of
the base revision must come from its own runs, not from those of the base
RTL.

Clock gates and the bench
-------------------------

``make check-clock-depth`` with ``CLOCK_DEPTH_NETLISTS`` naming the final
revision's three netlists passes::

   clock depth: vrd_quad 7565 flops to depth 2, vrd_engine 5754 flops to
   depth 2, vrd_cluster 2351 flops to depth 2, at most one leaf gate below
   the root: pass

``make bench THREADS=1`` on the base revision passes all 12 runs with the
same figures as on the base RTL (switch at most 110 cycles beyond the read
latency, acknowledge to offer at most 9). The same bench on the final
revision (``REVISION=final``) is a smoke run only. Its traffic holds no SGI
that the final revision takes, but it reads ``ID`` (0x5652_4401) and sends
SGI events with INTID 16 to 19, which the final revision drops and counts.
All 12 runs pass, with the switch at most 110 cycles beyond the read latency
and the acknowledge to offer at most 9.

Not run: placement of the final revision, any bench or reference model of
the final revision, sign-off of either revision from this source.

The engine's SGI beat
---------------------

Commit 4dfbc9f adds the engine's part of the final revision, and the
dispatcher no longer drops SGI events. The clean collects the four
``RSP_SGI_SAVE`` messages and the active bits of ``RSP_CLEAN_END`` in a
store of 144 flops and writes it at +0x900 after the last pending beat,
with the outgoing vPE's SGI operations applied. The load reads the incoming
beat after the last configuration group (or takes the store on a switch
back, or the merger's copy in the staging SRAM while a merge write is in
flight) and sends it down the line pipeline as ``LINE_LOAD`` index 64, where
the switch FIFO folds its SGI events in as it does for lines. The merger's
entries and write trackers carry an SGI key and, per operation slot, the
latest pending change and the latest configuration. A merge or an absorbed
operation that makes an SGI pending and enabled asks for the doorbell (V4).
Every new flop sits in a generate block on the final revision.

We synthesised the engine of 4dfbc9f in both revisions as above, and the
cluster in the final revision. The quad's RTL has not changed since d9d17c9,
and its stage stamp found the final netlist of that run current.

.. list-table:: Cells and area as synthesised, 4dfbc9f
   :header-rows: 1

   * - Level
     - Base revision
     - Final revision
   * - ``vrd_engine``
     - 38,009 cells, 6,986 um2, 5,754 flops
     - 48,884 cells, 8,234 um2, 6,640 flops
   * - ``vrd_quad``
     -
     - 61,354 cells, 13,555 um2, 7,565 flops (unchanged RTL)
   * - ``vrd_cluster``
     -
     - 9,885 cells, 1,355 um2, 2,351 flops

The final engine is 12,091 cells (+32.9%) and 1,321 um2 larger than the
base RTL's 36,793 cells and 6,913 um2. The 886 new flops are the SGI store,
the merger's SGI fields (37 bits per entry and per tracker) and a few state
bits. The rest is the operation logic, with three applications of up to
eight SGI operations to a beat (both merge buffers, the clean's write and the
load) and the multiplexers that pick an entry's SGI fields. Placed in the
freeze outline (14,644 um2 of core) the larger area would add about 9
points to the 51.1% of the base, so the final engine would stand near 60%,
over its 52% target. This has not been placed.

``make check-clock-depth`` on the three final netlists passes::

   clock depth: vrd_quad 7565 flops to depth 2, vrd_engine 6640 flops to
   depth 2, vrd_cluster 2351 flops to depth 2, at most one leaf gate below
   the root: pass

Equivalence of the base revision was run again on the engine of 4dfbc9f
against main's engine (the same as aa5840f's), with the script described
above: the base RTL's files and this source's read with ``read_slang`` and no
define, both flattened, memories mapped to flops, the SRAMs as black boxes,
the kit's clock gate as its AND function, then ``equiv_make``,
``equiv_simple -seq 2``, ``equiv_struct``, ``equiv_simple -seq 2`` and
``equiv_status -assert``::

   Found 9896 $equiv cells in equiv:
     Of those cells 9896 are proven and 0 are unproven.
     Equivalence successfully proven!

On a copy whose base branch of the switch holds ``sgi_saved`` at 0 instead
of 1, the same script fails::

   ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.

The point count differs from the 9,788 above because this script
runs ``equiv_struct`` between two rounds. The script is still not part of
the repository.

``make bench THREADS=2`` on the base revision passes all 12 runs. On the
final revision the same bench is again a smoke run, since its traffic has
no SGI that the final revision takes, but every switch now writes and
reads an SGI beat. All 12 runs pass.

.. list-table:: Largest ``switch_cycles``, final revision
   :header-rows: 1

   * - Run
     - Base at 26ee945
     - Final at 4dfbc9f
   * - ``switch_latency +latency=0``
     - 107
     - 109
   * - ``switch_latency +latency=100``
     - 89
     - 90
   * - ``redecide``
     - 110
     - 115
   * - ``switch_context``
     - 69
     - 75

The largest, 115 in ``redecide``, is one cycle under the verification
bound of 116.

``make engine-sgi`` (f76680b) is a directed run of the engine alone in the
final revision, with a memory that answers in order and checks the read and
write rules, and core 0's SGIs modelled from the line bus. It restores vPE
A from memory, merges a set of a disabled SGI of vPE B (no doorbell) and a
configure that enables it (doorbell), switches A to B with a set for A that
lands in A's save beat and rings A's doorbell, switches B back to B with an
event for B, switches B to C while C's merge write is held for 300 cycles,
and saves C. It passes, and it fails on three bad inputs: the engine of
d9d17c9 (no SGI word, events dropped, no save), the merger with its
doorbell flag held at 0 (``no doorbell for a configure that enables a
pending SGI``), and the load with the merger copy turned off (``read of
000000003900 while a write to it is outstanding``).

Not run: the SGI bench and the reference model of the final revision, an
SGI event for the outgoing vPE that comes after its save write (and is
merged behind the write's response), an SGI event
for the incoming vPE that reaches the switch FIFO after the SGI word, and
placement and sign-off of the final engine.
