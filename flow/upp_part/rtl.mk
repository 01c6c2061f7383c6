# upp_part RTL, package first, relative to the project root
UPP_PART_SOURCES = rtl/upp_pkg.sv rtl/upp_clock_gate.sv rtl/upp_sram.sv \
  rtl/upp_writer.sv rtl/upp_grid.sv rtl/upp_desc_queue.sv rtl/upp_cfg.sv \
  rtl/upp_gather.sv rtl/upp_compact.sv rtl/upp_bfp.sv rtl/upp_packer.sv \
  rtl/upp_part.sv
