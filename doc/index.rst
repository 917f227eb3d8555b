elkton-ct reference manual
==========================

.. toctree::
   :maxdepth: 2

   specification
   formats
   firewall
   meter
   coherence
   hot_tier
   cold_tier
   sdram
   port_datapath
   shell
   interface
   pin_plan
   interface_timing
   clock_reset_plan
   floorplan
   design_review
   verification
   reference_model
   planted_faults
