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
