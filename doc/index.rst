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
   pin_map
   checks
   design_review
