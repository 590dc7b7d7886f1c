s1 and s2: lane count from trial synthesis
==========================================

The first synthesis of the whole RTL, with ``LANES`` = 8, gave 81,904 cells,
of which 13,479 were flops and 7,009 buffers, for 9,891 um2 of standard cells
against a planned 50,000 cells. Synthesized alone, a builder came to about
5,600 cells and a lane to about 740, so each RU costs about 9,500 cells with
its share of the egress merge.

No allowed lane count reaches 50,000 cells. Six lanes come nearest, so the
RTL was set to ``LANES`` = 6 at commit c612438. The flow's synthesis script
then gave (``build/cps/synth/stat.txt``):

.. code-block:: text

       59485  1.8E+04 cells
       11692           flops (DFFHQNx1_ASAP7_75t_L)
          16           ICGx2_ASAP7_75t_L
          12           fakeram_256x64
           1           fakeram_256x128
           2           fakeregfile_128x64

========== ========== ========= ======= =========================
LANES      Cells      Flops     SRAMs   Standard-cell area (um2)
========== ========== ========= ======= =========================
8          81,904     13,479    19      9,891
6          59,485     11,692    15      7,830
========== ========== ========= ======= =========================

The six-lane count includes 4,866 buffers that ABC inserts and placement
removes, so the logic is 54,602 cells. No SLVT cell is used by synthesis.
