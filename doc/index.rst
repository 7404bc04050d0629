Glomma-FPR fragment port-recovery block
=======================================

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol_models
   design_review
   integration
