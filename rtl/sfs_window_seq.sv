// Input-side position counter, verify window control and header capture trigger.
module sfs_window_seq
  import sfs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              enable,
  input  logic [POS_W-1:0]  sf_len_m1,

  // SYMBOL IN THE INPUT REGISTER
  input  logic              in_valid,

  // PLAN FOR THE NEXT SUPERFRAME
  input  logic              verify_next,
  input  logic              first_next,

  // KEPT WINDOWS
  input  logic [4:0]        win_count,
  input  logic [POS_W-1:0]  win_start,     // start of window next_index, one cycle after it changes
  output logic [3:0]        next_index,

  // CAPTURE ARMING
  input  logic              arm,
  input  logic [POS_W-1:0]  arm_pos,
  input  logic              arm_parity,

  // CONTROL FOR THE SYMBOL IN THE INPUT REGISTER
  output logic [1:0]        ctl_state,
  output logic              ctl_win,
  output logic              ctl_first,
  output logic [8:0]        ctl_addr,
  output logic              ctl_marker,
  output logic              ctl_capture
);

  logic              running;
  logic              started;
  logic [POS_W-1:0]  position;
  logic              at_zero_q;
  logic              parity;
  logic              verify_sf;
  logic              first_sf;
  logic              active;
  logic [4:0]        offset;
  logic [3:0]        win_index;
  logic              next_valid;
  logic              armed;
  logic [POS_W-1:0]  capture_pos;
  logic              capture_parity;

  logic [POS_W-1:0]  pos_now;
  logic              parity_now;
  logic              at_zero;
  logic              verify_now;
  logic              first_now;
  logic              windows_left;
  logic              hit;
  logic              at_end;

  // CURRENT SYMBOL
  assign pos_now      = started ? position : '0;
  assign parity_now   = started ? parity : 1'b0;
  assign at_zero      = !started || at_zero_q;
  assign verify_now   = at_zero ? verify_next : verify_sf;
  assign first_now    = at_zero ? first_next : first_sf;
  assign windows_left = at_zero ? (win_count != 5'd0) : next_valid;
  assign hit          = running && verify_now && windows_left && !active && (pos_now == win_start);
  assign at_end       = (pos_now == sf_len_m1);

  assign ctl_state   = (running && verify_now) ? ST_VERIFY : ST_SEARCH;
  assign ctl_win     = running && verify_now && (active || hit);
  assign ctl_first   = running && verify_now && first_now;
  assign ctl_addr    = active ? {win_index, offset} : {next_index, 5'd0};
  assign ctl_marker  = running && at_zero;
  assign ctl_capture = running && armed && (pos_now == capture_pos) && (parity_now == capture_parity);

  // POSITION AND WINDOWS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      started    <= 1'b0;
      position   <= '0;
      at_zero_q  <= 1'b0;
      parity     <= 1'b0;
      verify_sf  <= 1'b0;
      first_sf   <= 1'b0;
      active     <= 1'b0;
      offset     <= '0;
      win_index  <= '0;
      next_index <= '0;
      next_valid <= 1'b0;
    end else begin
      running <= enable;
      if (!running) begin
        started    <= 1'b0;
        position   <= '0;
        at_zero_q  <= 1'b0;
        parity     <= 1'b0;
        verify_sf  <= 1'b0;
        first_sf   <= 1'b0;
        active     <= 1'b0;
        offset     <= '0;
        win_index  <= '0;
        next_index <= '0;
        next_valid <= 1'b0;
      end else if (in_valid) begin
        started   <= 1'b1;
        position  <= at_end ? '0 : pos_now + 1'b1;
        at_zero_q <= at_end;
        parity    <= parity_now ^ at_end;
        verify_sf <= verify_now;
        first_sf  <= first_now;

        if (hit) begin
          active    <= 1'b1;
          offset    <= 5'd1;
          win_index <= next_index;
          if ({1'b0, next_index} + 5'd1 == win_count) begin
            next_index <= '0;
            next_valid <= 1'b0;
          end else begin
            next_index <= next_index + 1'b1;
            next_valid <= 1'b1;
          end
        end else begin
          next_valid <= windows_left;
          if (active) begin
            offset <= offset + 1'b1;
            if (offset == 5'd31) begin
              active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // CAPTURE TRIGGER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      capture_pos    <= '0;
      capture_parity <= 1'b0;
    end else begin
      if (!enable) begin
        armed <= 1'b0;
      end else if (arm) begin
        armed          <= 1'b1;
        capture_pos    <= arm_pos;
        capture_parity <= arm_parity;
      end else if (in_valid && ctl_capture) begin
        armed <= 1'b0;
      end
    end
  end

endmodule
