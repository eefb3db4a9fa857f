grimma_tc
=========

The translation fetch and alias cache of one core of the application processor, on ASAP7 at
800 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   protocol_models
   design_review
   integration
