Bawku-AGU
=========

.. toctree::
   :maxdepth: 2

   plan
   interface
   ordering
   timing
   integration
   eco
   design_review
