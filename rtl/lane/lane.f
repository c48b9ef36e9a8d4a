rtl/lane/paff_lane_control.sv
rtl/lane/paff_picture_reader.sv
rtl/lane/paff_filter.sv
rtl/lane/paff_filter_staging.sv
rtl/lane/paff_decimated_writer.sv
rtl/lane/paff_reference_loader.sv
rtl/lane/paff_window.sv
rtl/lane/paff_matcher_tree.sv
rtl/lane/paff_search_cost.sv
rtl/lane/paff_search.sv
rtl/lane/paff_intra.sv
rtl/lane/paff_cost.sv
rtl/lane/paff_result_buffer.sv
rtl/lane/paff_lane.sv
rtl/lane/paff_channel_registers.sv
