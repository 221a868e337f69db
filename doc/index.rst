Keelson-AOU
===========

.. toctree::
   :maxdepth: 1

   specification
   interface
   verification
   model_checking
   constraints
   physical
   checks
   design_review
