Rybnik-JD joint detector
========================

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   constraints
   integration
   design_review
