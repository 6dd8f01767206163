ellesmere-dec reference manual
==============================

This manual specifies the acquisition image of the four-slice, 800 MS/s, 16-bit digitizer
on an LFE5U-85F, speed grade 7, in the CABGA554 package. It is written to verify from.

.. toctree::
   :maxdepth: 2

   overview
   datapath
   faults
   interface
   acquisition
   clocks
   pins
   floorplan
   io_timing
   budgets
   results/decimation
   results/interleave
   design_review
   verification
   known_issues
