r06: clock trim and repair on the extracted database
===================================================

The RTL of r05 through the whole flow again in a build folder of its own, with the tree's nets named apart from their buffers and the triplicated copies locked after their separation (flow of commit 9058be9, ``make place route gds THREADS=8 FLOW_DIR=build/flow_a``). The run served to develop the ECO stage, which was then run by hand (``openroad flow/eco.tcl``) on its routed database. It was stopped after the ECO's repairs, so it has no sign-off record.

Before the ECO
--------------

Placement met setup by 0.066 ns with no triplicated pair under 10 um (closest 10.32 um). After the tree the flow read +0.017 ns setup and +0.003 ns hold, and after global routing and its repair -0.028 ns and +0.030 ns. Detailed routing ended with no marker after three antenna rounds.

The ECO's extraction, with sign-off's rules, read -0.763 ns setup and -0.135 ns hold, and 83 pins over the slew or capacitance limit. The clock figures at the slow corner, from the same SPEF:

.. list-table::
   :header-rows: 1

   * - Domain
     - Placement RC (cts stage)
     - Extracted, before the trim
     - After the trim
   * - clk_link registers
     - 2.359 to 2.569 ns
     - 2.080 to 2.632 ns, 3,681 sinks
     - 2.197 to 2.632 ns, 64 subtrees delayed
   * - clk_core registers
     - 2.156 to 2.475 ns
     - 1.891 to 2.448 ns, 6,742 sinks
     - 2.048 to 2.448 ns, 22 subtrees delayed

Routing again left the early sinks earlier and the late ones where they were, so the trim delays only what arrives more than 0.4 ns ahead of its domain's latest sink.

What stopped the ECO
--------------------

Each attempt below ended the stage, and each gave one change to ``flow/eco.tcl``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tool's line
     - Change
   * - detailed-routing parasitics selected after reading the SPEF, then the trim
     - ``Signal 8 received ... dpl::Opendp::pointOffMacro ... rsz::Resizer::insertBufferPostProcess``
     - the detailed placer is set up (``detailed_placement``, which moves nothing on a legal database) before any insertion
   * - trim to within 0.15 ns of the latest sink
     - none; it delayed 33 and then 31 subtrees of clk_link in its first passes and was stopped
     - trim only subtrees more than 0.4 ns early, to 0.25 ns ahead, which already holds skew under 0.6 ns
   * - trim under the detailed-routing source
     - ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``
     - the trim runs on the default source
   * - repair_design under the detailed-routing source, with and without the copies locked and after a fresh global route
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_140198_/Y' and net '_064903_' ... found route to 1 pins, expected 3``
     - repair_design keeps the default source with 20% slew and capacitance margin; repair_timing selects the routed parasitics by itself, and a repair that stops is written to the ECO report

A test session on this database checked the new separation of triplicated copies in the ECO with a bar of 11.5 um: 73 bits stood under it, and after up to twelve rounds of pushes along alternating directions, none did. An earlier version of that loop let a later round move a copy that an earlier round had placed, which left one bit at 8.6 um; the copies that are far enough apart are now locked before each round.

Not run on this database: the ECO to its end, fill, GDS and sign-off. The next run rebuilt everything from a clean checkout with the corrected RTL and the ECO above.
