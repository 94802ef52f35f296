// Plane cell queue
module rlb_cell_queue #(
  parameter int N_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         q_valid,
  input  logic [1:0]   q_kind,
  input  logic         q_last,
  input  logic [10:0]  q_aux,
  input  logic [255:0] q_data,
  input  logic         q_hold,
  output logic         q_ready,
  input  logic         q_release,
  input  logic         q_cancel,

  input  logic [2:0]   slot_q,

  output logic [1:0]   cell_kind,
  output logic         cell_last,
  output logic [10:0]  cell_aux,
  output logic [255:0] cell_data,
  output logic         cell_plan
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_BANK = 2'd1;

  // A packet's first cell, held until the packer holds its third, can see its bank's slot pass and then wait a whole
  // rotation after the release, while the cells behind it arrive at line rate. Five places hold them all, so that they
  // do not keep the packet's last cell waiting in admission.
  localparam int DEPTH = 5;
  localparam int IW = $clog2(DEPTH);

  logic [1:0]   entry_kind [DEPTH];
  logic         entry_last [DEPTH];
  logic [10:0]  entry_aux [DEPTH];
  logic [255:0] entry_data [DEPTH];

  // Pointers count to 2 * DEPTH, so that full and empty differ; the index is the count modulo DEPTH
  function automatic logic [IW:0] step_pointer(logic [IW:0] pointer);
    return (pointer == (IW+1)'(2 * DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [IW-1:0] index(logic [IW:0] pointer);
    return (pointer >= (IW+1)'(DEPTH)) ? IW'(pointer - (IW+1)'(DEPTH)) : IW'(pointer);
  endfunction

  function automatic logic [IW-1:0] step_index(logic [IW-1:0] value);
    return (value == IW'(DEPTH - 1)) ? '0 : value + 1'b1;
  endfunction

  logic [IW:0]  write_pointer;
  logic [IW:0]  commit_pointer;
  logic [IW:0]  read_pointer;
  logic [3:0][IW-1:0] read_select;
  logic [1:0]   commit_stage;
  logic [2:0]   next_bank;
  logic         push;
  logic         commit;
  logic         send;
  logic [1:0]   commit_kind;
  logic [2:0]   commit_bank;
  logic         holding;
  logic [IW:0]  hold_pointer;

  assign q_ready = index(write_pointer) != index(read_pointer) || write_pointer == read_pointer;
  assign push = q_valid && q_ready;

  // Store pushed cells
  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind[index(write_pointer)] <= q_kind;
      entry_last[index(write_pointer)] <= q_last;
      entry_aux[index(write_pointer)] <= q_aux;
      entry_data[index(write_pointer)] <= q_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (q_cancel && holding) begin
      write_pointer <= hold_pointer;
    end else if (push) begin
      write_pointer <= step_pointer(write_pointer);
    end
  end

  // Hold the cells that admission marks until it releases or cancels them
  // A rewound packet whose cells were committed sends the next packet's first cell to the same bank a whole slot
  // rotation later. Held cells are always the youngest, and a release or any push without the hold flag frees them.
  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
      hold_pointer <= '0;
    end else if (q_cancel || q_release) begin
      holding <= 1'b0;
    end else if (push) begin
      holding <= q_hold;
      if (q_hold && !holding) begin
        hold_pointer <= write_pointer;
      end
    end
  end

  // Find the bank owned three cycles from now
  assign next_bank = (slot_q == 3'(N_BANKS - 1)) ? 3'd0 : slot_q + 3'd1;

  // Commit the oldest waiting cell when its slot comes round
  assign commit_kind = entry_kind[index(commit_pointer)];
  assign commit_bank = entry_aux[index(commit_pointer)][2:0];
  assign commit = (commit_pointer != write_pointer)
                  && (!(holding && commit_pointer == hold_pointer) || q_release)
                  && (commit_kind != KIND_BANK || commit_bank == next_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pointer <= '0;
      commit_stage <= 2'b00;
      cell_plan <= 1'b0;
    end else begin
      if (commit) begin
        commit_pointer <= step_pointer(commit_pointer);
      end
      commit_stage <= {commit_stage[0], commit};
      cell_plan <= commit && commit_kind == KIND_BANK;
    end
  end

  // Send a committed cell two cycles after its plan
  assign send = commit_stage[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (send) begin
      read_pointer <= step_pointer(read_pointer);
    end
  end

  // Keep a copy of the read index for each quarter of the cell. The select
  // of 270 output bits would otherwise load the full check's pointer with a
  // buffer tree that sets the partition's worst path.
  for (genvar k = 0; k < 4; k++) begin : g_select
    always_ff @(posedge clk) begin
      if (rst) begin
        read_select[k] <= '0;
      end else if (send) begin
        read_select[k] <= step_index(read_select[k]);
      end
    end
  end

  // Drive the output register, idle between cells
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_kind <= KIND_IDLE;
      cell_last <= 1'b0;
      cell_aux <= 11'd0;
    end else if (send) begin
      cell_kind <= entry_kind[read_select[0]];
      cell_last <= entry_last[read_select[0]];
      cell_aux <= entry_aux[read_select[0]];
    end else begin
      cell_kind <= KIND_IDLE;
      cell_last <= 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_data
    always_ff @(posedge clk) begin
      if (send) begin
        cell_data[64*k +: 64] <= entry_data[read_select[k]][64*k +: 64];
      end
    end
  end

  // Check that a cancel never meets a push, nor a release a held push
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(q_cancel && push));
      assert (!(q_release && push && q_hold));
    end
  end

endmodule
