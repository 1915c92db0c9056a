// Return merge

module lds_return_merge
  import lds_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // side band from the pass launch registers
  input  logic                               info_valid,
  input  logic [LANES-1:0]                   info_mask,
  input  logic [TAG_BITS-1:0]                info_tag,
  input  logic                               info_last,

  // slices from the partition output registers
  input  logic [GROUPS-1:0][LANES*32-1:0]    slice_data,

  // return port
  output logic                               ret_valid,
  output logic [LANES-1:0]                   ret_mask,
  output logic [TAG_BITS-1:0]                ret_tag,
  output logic                               ret_last,
  output logic [LANES*32-1:0]                ret_data
);

  // Launch is edge 2 and the slices leave the partitions at edge 5, so the
  // side band waits three stages before the merge register at edge 6.
  localparam int DELAY = 3;

  logic [DELAY-1:0]                valid_delay;
  logic [DELAY-1:0][LANES-1:0]     mask_delay;
  logic [DELAY-1:0][TAG_BITS-1:0]  tag_delay;
  logic [DELAY-1:0]                last_delay;

  logic                            merge_valid;
  logic [LANES-1:0]                merge_mask;
  logic [TAG_BITS-1:0]             merge_tag;
  logic                            merge_last;
  logic [LANES*32-1:0]             merge_data;
  logic [LANES*32-1:0]             slice_or;

  // delay the side band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      merge_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], info_valid};
      merge_valid <= valid_delay[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    mask_delay <= {mask_delay[DELAY-2:0], info_mask};
    tag_delay <= {tag_delay[DELAY-2:0], info_tag};
    last_delay <= {last_delay[DELAY-2:0], info_last};
    merge_mask <= mask_delay[DELAY-1];
    merge_tag <= tag_delay[DELAY-1];
    merge_last <= last_delay[DELAY-1];
  end

  // OR the eight slices
  always_comb begin
    slice_or = '0;
    for (int g = 0; g < GROUPS; g++) begin
      slice_or = slice_or | slice_data[g];
    end
  end

  // Keep the OR alone in front of the merge register, because the slices
  // cross about 840 um of return channel in this cycle.
  always_ff @(posedge clk) begin
    merge_data <= slice_or;
  end

  // drive the return pins, side band zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_mask <= '0;
      ret_tag <= '0;
      ret_last <= 1'b0;
    end else begin
      ret_valid <= merge_valid;
      ret_mask <= merge_valid ? merge_mask : '0;
      ret_tag <= merge_valid ? merge_tag : '0;
      ret_last <= merge_valid & merge_last;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= merge_data;
  end

endmodule
