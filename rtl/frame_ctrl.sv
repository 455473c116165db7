// Frame start and configuration copy

module frame_ctrl
  import hydrangea_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              commit_request,
  output logic              commit_pending,
  output logic              commit_taken,
  input  logic              timing_changed,

  input  logic              vsync,
  input  logic [SLICES-1:0] frame_done,
  input  logic              chunk_held,
  input  logic              chunk_taken,

  output logic              copy_valid,
  output logic [6:0]        copy_address,

  output logic              frame_start,
  output logic              frame_active
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_COPY,
    FRAME_WAIT,
    FRAME_START
  } frame_state_t;

  frame_state_t state;
  logic         taken_once;
  logic         all_done;
  logic         frame_due;
  logic         copy_last;

  assign all_done = &frame_done;
  assign frame_due = vsync & all_done & ~frame_active & ~frame_start;
  assign copy_last = (copy_address == 7'(CFG_REGS - 1));

  // note whether a chunk followed each commit
  // Any chunk taken after a COMMIT counts, also one that the frame before
  // still takes. A COMMIT can only be taken after the copy of the one
  // before, so the flag that it saves always describes the set that was
  // copied last.
  logic followed;
  logic copied_followed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      followed <= 1'b0;
      copied_followed <= 1'b0;
    end else if (commit_request) begin
      followed <= 1'b0;
      copied_followed <= followed;
    end else if (chunk_taken) begin
      followed <= 1'b1;
    end
  end

  // sequence the frame start
  // Without a commit, a vsync starts a frame only when a rate buffer holds
  // a chunk, so that a commit sent after a pause applies to the next frame.
  // A copy that changes the panel timing is decoded from a later vsync,
  // because the panel runs the new timing only from its next frame. That
  // frame starts at the first idle vsync at which a chunk is held. A newer
  // commit is copied ahead of it only if no chunk came between the two
  // commits; the newer set then replaces it. Otherwise the newer set waits
  // behind that frame, however long its chunks take to arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FRAME_IDLE;
      copy_valid <= 1'b0;
      copy_address <= '0;
      commit_taken <= 1'b0;
      taken_once <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      commit_taken <= 1'b0;
      frame_start <= 1'b0;
      case (state)
        FRAME_IDLE: begin
          if (frame_due && commit_pending) begin
            state <= FRAME_COPY;
            copy_valid <= 1'b1;
            copy_address <= '0;
          end else if (frame_due && taken_once && chunk_held) begin
            frame_start <= 1'b1;
          end
        end
        FRAME_COPY: begin
          if (copy_last) begin
            if (timing_changed)
              state <= FRAME_WAIT;
            else
              state <= FRAME_START;
            copy_valid <= 1'b0;
            commit_taken <= 1'b1;
            taken_once <= 1'b1;
          end else begin
            copy_address <= copy_address + 7'd1;
          end
        end
        FRAME_WAIT: begin
          if (frame_due && chunk_held && (copied_followed || !commit_pending)) begin
            state <= FRAME_IDLE;
            frame_start <= 1'b1;
          end else if (frame_due && commit_pending && !copied_followed) begin
            state <= FRAME_COPY;
            copy_valid <= 1'b1;
            copy_address <= '0;
          end
        end
        default: begin
          state <= FRAME_IDLE;
          frame_start <= 1'b1;
        end
      endcase
    end
  end

  // hold the committed set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_pending <= 1'b0;
    else if (commit_taken)
      commit_pending <= 1'b0;
    else if (commit_request)
      commit_pending <= 1'b1;
  end

  // track the active frame
  // The engines register frame_done, so it is ignored for a few cycles
  // after frame_start while it falls.
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      settle <= '0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      settle <= '1;
    end else if (settle != '0) begin
      settle <= settle - 2'd1;
    end else if (all_done) begin
      frame_active <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(commit_request && commit_pending));

endmodule
