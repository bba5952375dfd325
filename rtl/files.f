# RTL of the board in compile order, shared by lint, simulation and synthesis
rtl/common/sync_bit.sv
rtl/common/sync_pulse.sv
rtl/common/reset_sync.sv
rtl/common/dcfifo.sv
rtl/rx/dec8b10b.sv
rtl/rx/lane_rx.sv
rtl/rx/board_rx.sv
rtl/cal/cal_hist.sv
rtl/cal/cal_table.sv
rtl/cal/cal_unit.sv
rtl/core/window_builder.sv
rtl/core/wb_regs.sv
rtl/core/strip_bins.sv
rtl/core/strip_cell.sv
rtl/core/strip_array.sv
rtl/core/extractor.sv
rtl/core/splitter.sv
rtl/core/record_queue.sv
rtl/core/core_regs.sv
rtl/core/core_top.sv
rtl/pkt/packet_builder.sv
rtl/pkt/out_lanes.sv
rtl/host/host_pkg.sv
rtl/host/frame_ram.sv
rtl/host/rgmii_rx.sv
rtl/host/mac_rx.sv
rtl/host/mac_tx.sv
rtl/host/mdio_master.sv
rtl/host/host_registers.sv
rtl/host/register_bridge.sv
rtl/host/frame_handler.sv
rtl/host/host_link.sv
rtl/host/sdram_ctrl.sv
rtl/host/spy_writer.sv
rtl/host/spy_control.sv
rtl/host/spy_read_port.sv
rtl/host/spy_capture.sv
rtl/top/board_ctrl.sv
rtl/top/clock_gen.sv
rtl/top/clock_supervisor.sv
rtl/top/timebase_core.sv
rtl/top/timebase_out.sv
rtl/top/rpc_link_top.sv
