Vicunex-DAU debug authentication unit
=====================================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   views
   power
   testbench
   design_review
   release
