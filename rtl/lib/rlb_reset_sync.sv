// Reset synchronizer
module rlb_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst
);

  logic meta;

  // A single output keeps the two-stage form, and copies add a third stage
  if (COPIES == 1) begin : g_single
    // Assert at once, release on the second clock edge
    // The flops are kept, because two synchronizers of one reset in one clock domain would otherwise merge.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= 1'b1;
        rst <= 1'b1;
      end else begin
        meta <= 1'b0;
        rst <= meta;
      end
    end
  end else begin : g_copies
    logic settled;

    // Assert at once, settle on the second clock edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= 1'b1;
        settled <= 1'b1;
      end else begin
        meta <= 1'b0;
        settled <= meta;
      end
    end

    // Release every copy on the third edge from the one settled stage
    // Each copy is kept as its own flop so that it can sit beside the registers that it resets.
    for (genvar k = 0; k < COPIES; k++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rst[k] <= 1'b1;
        end else begin
          rst[k] <= settled;
        end
      end
    end
  end

endmodule
