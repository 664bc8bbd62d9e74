Flit packer
===========

``flit_packer`` is the transmit flit packer of a UALink-class scale-up port. It packs
transaction-layer headers and write data from the fabric into 64-byte sectors, ten to a
640-byte flit, at one sector a cycle at 850 MHz, and is hardened flat on ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   integration
   design_review
   protocol_models
