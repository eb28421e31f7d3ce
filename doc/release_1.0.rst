Release 1.0
===========

Release 1.0 of the Tournus-L2X slice holds both revisions of the block in one
outline with one set of pins. The base revision is built from the RTL frozen
at commit 7843cb7. The final revision adds weight multicast as the patch
``eco/multicast.patch`` to a copy of that RTL. Both revisions ended
``SIGNOFF PASS`` in a whole ``signoff run``, both modes at every corner, and
every own check of the project passed on each final layout.

The figures below come from run clean-01 (base, commit 1838c8b) and run
mc-route-03 (final, commit 1bf6884, whose flow code equals 1838c8b's). Every
timing and power figure that passes through a bank or queue macro is an
estimate, because those macros have typical-only Liberty views.

Contents
--------

You build each revision's hand-off views with make. They are build output
and are not part of the repository.

==============  =========================  ==================================
Revision        Make target                Views folder
==============  =========================  ==================================
Base            ``make views``             ``build/l2x_slice/views``
Final           ``make mc-views``          ``build/l2x_slice_mc/views``
==============  =========================  ==================================

Each folder holds the GDS, the LEF abstract, Liberty at SS and FF, the final
netlist, SPEF per corner, SDC for the functional and scan shift modes, the
pin order (as a list and as ``place_pin`` commands) and the run table. The
integration notes describe each file and how the top level uses it.

``make signoff`` builds both revisions from the RTL to these views and runs
the whole sign-off and the own checks of each.

Figures
-------

===========================================  ========================  ========================
Figure                                       Base (clean-01)           Final (mc-route-03)
===========================================  ========================  ========================
Sign-off                                     ``SIGNOFF PASS``, 28      ``SIGNOFF PASS``, 29
                                             passed                    passed (with [frozen])
Setup, every mode and corner                 +15.3 ps (func SS)        +5.4 ps (func SS)
Hold, every mode and corner                  +1.3 ps (FF)              +1.4 ps (FF)
Clock slew at registers, TT (limit 60 ps)    44.2 ps                   46.9 ps
Port registers' arrival (limit 58.8 ps)      34.6 ps                   40.0 ps
Clock skew, extracted (limit 80 ps)          74.2 ps SS, 61.6 ps FF    74.6 ps SS, 64.3 ps FF
Static drop, VDD and VSS (limit 3 %)         2.60 % and 2.48 %         2.62 % and 2.49 %
Power on the workload, TT                    89.17 mW                  88.91 mW
Idle power (limit 15 % of the workload's)    8.51 %                    9.83 %
Core requests accepted per cycle             3.910                     3.910
Unloaded read latency (limit 6 cycles)       5 cycles                  5 cycles
SRAM reads saved by multicast                not applicable            384
Cells at global placement                    44,609                    42,994
Utilization at global placement              42.17 %                   42.24 %
SLVT share (limit 32 %)                      10.40 %                   9.09 %
Scan chains shifted                          16 of 16                  16 of 16
===========================================  ========================  ========================

Open items
----------

The following stand open in this release:

- The final revision's utilization is 42.24 % against the plan's near 47 %.
  Each read's tag stays at its port, and the R18 fix removed the compares
  of a new read with other ports' reads, so the planned 8 % growth did not
  appear. No logic is added to reach a size (``signoff/pending``, row
  ``mc_utilization``).
- ``make signoff`` has not run in one invocation from a clean checkout. The
  base revision ran whole from an empty build folder in clean-01. The final
  revision ran from an empty build folder to global route in mc-route-02
  and from that saved global route to the end in mc-route-03, with the same
  flow code.
- The DRC deck ran on 65 of the die's 325 windows in each sign-off run.
  The other windows were not checked.
- Hold at FF has 1.3 ps (base) and 1.4 ps (final) to spare, on a scan
  input port. The integration notes give the timing the top must meet at
  the ports.
- In the base revision's ECO stage, the router stopped once with DRT-1231
  on an untouched register in core 0's write buffer. The stage's retry
  passes it. Its cause inside the router is not known.
