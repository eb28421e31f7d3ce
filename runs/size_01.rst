size-01: the size check of both revisions against 72,000 cells
===============================================================

The sign-off limits set the planned cell count, ``cells``, which sign-off's
size check reads and allows 1.5 times. The limits now hold 48,000, the base
revision's planned size in the requirements, so the bar is 72,000 cells for
both configurations, which include the same limits. The final revision's
planned size is about 52,000, so its bar is 6,000 cells tighter than 1.5
times its own plan.

Run
---

At commit be45c7e, on the machine of mc-route-04, from an empty build
folder:

* ``make synth NUM_CORES=4`` and ``make mc-synth MC_THREADS=4``, side by
  side, each about 1.5 min. The RTL, the synthesis script and the
  constraints are those of release 1.0's two revisions (base RTL at the
  freeze, the final revision's patch ``eco/multicast.patch``).
* ``signoff lock``: ``LOCK PASS``, 0 of 1 locked files missing or changed.
* ``signoff run signoff/l2x_slice.toml --only size`` and ``signoff run
  signoff/l2x_slice_mc.toml --only size``, each with an ``--out`` of its
  own, 16 s each.

Result
------

.. code-block:: text

   signoff 1.6d: l2x_slice (block, asap7)
   PASS  size         2 of 2 items passed, 15 s
           pass mapped: 0 cell types with no Liberty and no [[macro]] entry
           pass cells: 39521 cells (at most 72000), buffers and ties aside; 48000 planned
   figures: synth_cells=45557 logic_cells=39521 registers=9784

   signoff 1.6d: l2x_slice_mc (block, asap7)
   PASS  size         2 of 2 items passed, 14 s
           pass mapped: 0 cell types with no Liberty and no [[macro]] entry
           pass cells: 38200 cells (at most 72000), buffers and ties aside; 48000 planned
   figures: synth_cells=43689 logic_cells=38200 registers=9767

========  ===============  ===========  =========  ==========  ========
Revision  Synthesis cells  Size check   Bar        Registers   Verdict
                           (logic)
========  ===============  ===========  =========  ==========  ========
base      45,557           39,521       72,000     9,784       pass
final     43,689           38,200       72,000     9,767       pass
========  ===============  ===========  =========  ==========  ========

The synthesis cell counts equal the earlier ones: 45,557 in the sign-off
runs on route-11c, and ``make mc-synth`` printed 43,701 with the twelve
macros, as at commit eb80538 (43,689 without them, ``runs/signoff.csv``). The
size check counts logic cells, buffers and ties aside, so the base's netlist
is at 55 % of the bar and the final revision's at 53 %. Only the size check
ran; the runs above are no sign-off.
