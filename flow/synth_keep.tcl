# the register file and the MACs keep their own modules, so that the floorplan finds their cells by name
setattr -mod -set keep_hierarchy 1 pimc_cov_file* pimc_cmac*
