grt-01: global route without overflow
=====================================

Global routing of the cts-02 database (``make route``, which stops before
detailed routing unless the global route has no overflow, setup WNS is at
least -40 ps and hold WNS at least -5 ps). Signals use M2 to M7 and clocks
M4 to M7.

Cause and fix
-------------

The trial route of run place-01 overflowed at the top of row B's east pair,
where both banks' buses turn from the spine into the channel. The platform
keeps 25 % of every layer. With 20 % kept on M3 and 15 % above, the first
two rounds of this stage still left some 150 tracks of overflow there, most of
them vertical, and each round spent about 1.3 minutes an iteration in
overflow removal. M4 to M7 carry no pin access, so their reserve came down
to 8 %, with 15 % on M3 and 30 % on M2, which carry the pin access.

Results
-------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              388729        197842           50.89%             0 /  0 /  0
   M3              651087        430200           66.07%             0 /  0 /  0
   M4              562204        204042           36.29%             0 /  0 /  0
   M5              689784        376047           54.52%             0 /  0 /  0
   M6              621214        212096           34.14%             0 /  0 /  0
   M7              629412        222501           35.35%             0 /  0 /  0
   Total          3542430       1642728           46.37%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1077701 um
   [INFO GRT-0303] Global routing runtime = 00:03:30

==================================  ===============  ===============
Figure                              After the route  After repair
==================================  ===============  ===============
Setup WNS (both corners)            -10.1 ps         +11.3 ps
Setup TNS                           -10.1 ps         0
Hold WNS (both corners)             -3.7 ps          +10.0 ps
Hold TNS                            -12.7 ps         0
==================================  ===============  ===============

The slack rests on global-route parasitics and on the memories'
typical-only views. Detailed routing started from the saved 5_1_grt.odb.
