Vicunex-DAU debug authentication unit
=====================================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   testbench
   design_review
