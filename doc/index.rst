isfahan-bb
==========

isfahan-bb is the four-band interference-mitigating GNSS baseband of a survey
receiver chip, in ASAP7 at 1.023 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   signal_processing
   integration
   design_review
   release
