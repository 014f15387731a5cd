module mcr_corr_feed #(
  parameter int LANES_X = 48,
  parameter int LANES_Y = 1
) (
  input  logic                                 clk,
  input  logic                                 gclk,
  input  logic                                 rst,
  input  logic [2:0]                           window,

  // fill requests from the control
  input  logic                                 fill_start,
  input  logic                                 fill_full,
  input  logic [2:0]                           fill_word,
  input  logic [6:0]                           fill_row,
  input  logic [4:0]                           fill_template_row,
  output logic                                 fill_busy,

  // store read port
  output logic                                 rd_valid,
  input  logic                                 rd_ready,
  output logic                                 rd_template,
  output logic [2:0]                           rd_index,
  output logic [9:0]                           rd_addr,
  input  logic                                 rd_data_valid,
  input  logic [63:0]                          rd_data,

  // feed cycle from the control
  input  logic                                 feed_valid,
  input  logic                                 feed_load,
  input  logic                                 feed_drain,

  // first level of the broadcast and the lane pixels
  output logic [7:0]                           root_pixel,
  output logic                                 root_valid,
  output logic                                 root_drain,
  output logic [LANES_Y-1:0][LANES_X-1:0][7:0] window_pixels
);

  localparam int SPAN  = LANES_X + 31;
  localparam int WORDS = LANES_X / 8 + 4;
  localparam int ROW_BITS = (LANES_Y > 1) ? $clog2(LANES_Y) : 1;

  // request sequence: window words of each shadow row, then four template words
  logic                request_active;
  logic                request_template;
  logic [ROW_BITS-1:0] request_row;
  logic [3:0]          request_word;
  logic [9:0]          request_row_addr;
  logic [6:0]          request_template_addr;
  logic [9:0]          start_addr;
  logic                request_accept;

  assign start_addr     = 10'({fill_row, 3'b000}) + 10'({fill_row, 1'b0}) + 10'(fill_word);
  assign request_accept = rd_valid & rd_ready;
  assign rd_valid       = request_active;
  assign rd_index       = window;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_active <= 1'b0;
    end else if (fill_start) begin
      request_active <= 1'b1;
    end else if (request_accept && request_template && request_word == 4'd3) begin
      request_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_template      <= 1'b0;
      request_row           <= '0;
      request_word          <= '0;
      request_row_addr      <= '0;
      request_template_addr <= '0;
      rd_template           <= 1'b0;
      rd_addr               <= '0;
    end else if (fill_start) begin
      request_template      <= 1'b0;
      request_row           <= fill_full ? '0 : ROW_BITS'(LANES_Y - 1);
      request_word          <= '0;
      request_row_addr      <= start_addr;
      request_template_addr <= {fill_template_row, 2'b00};
      rd_template           <= 1'b0;
      rd_addr               <= start_addr;
    end else if (request_accept) begin
      if (request_template) begin
        request_word <= request_word + 4'd1;
        rd_addr      <= rd_addr + 10'd1;
      end else if (request_word != 4'(WORDS - 1)) begin
        request_word <= request_word + 4'd1;
        rd_addr      <= rd_addr + 10'd1;
      end else if (request_row != ROW_BITS'(LANES_Y - 1)) begin
        request_word     <= '0;
        request_row      <= request_row + 1'b1;
        request_row_addr <= request_row_addr + 10'd10;
        rd_addr          <= request_row_addr + 10'd10;
      end else begin
        request_word     <= '0;
        request_template <= 1'b1;
        rd_template      <= 1'b1;
        rd_addr          <= {3'b000, request_template_addr};
      end
    end
  end

  // responses arrive in request order, so a second set of counters steers them
  logic                response_template;
  logic [ROW_BITS-1:0] response_row;
  logic [3:0]          response_word;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      response_template <= 1'b0;
      response_row      <= fill_full ? '0 : ROW_BITS'(LANES_Y - 1);
      response_word     <= '0;
    end else if (rd_data_valid) begin
      if (response_template) begin
        response_word <= response_word + 4'd1;
      end else if (response_word != 4'(WORDS - 1)) begin
        response_word <= response_word + 4'd1;
      end else if (response_row != ROW_BITS'(LANES_Y - 1)) begin
        response_word <= '0;
        response_row  <= response_row + 1'b1;
      end else begin
        response_word     <= '0;
        response_template <= 1'b1;
      end
    end
  end

  // registered response, written one cycle after arrival
  logic                write_valid;
  logic                write_template;
  logic [ROW_BITS-1:0] write_row;
  logic [3:0]          write_word;
  logic [63:0]         write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      write_template <= response_template;
      write_row      <= response_row;
      write_word     <= response_word;
      write_data     <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_busy <= 1'b0;
    end else if (fill_start) begin
      fill_busy <= 1'b1;
    end else if (write_valid && write_template && write_word == 4'd3) begin
      fill_busy <= 1'b0;
    end
  end

  // template shadow and working register
  logic [31:0][7:0] template_shadow;
  logic [31:0][7:0] template_work;

  for (genvar k = 0; k < 4; k++) begin : template_word
    always_ff @(posedge gclk) begin
      if (write_valid && write_template && write_word == 4'(k)) begin
        template_shadow[8*k +: 8] <= write_data;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (feed_load) begin
      template_work <= template_shadow;
    end else if (feed_valid) begin
      template_work <= {8'h00, template_work[31:1]};
    end
  end

  assign root_pixel = template_work[0];

  // level-one flags
  logic root_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
      root_drain <= 1'b0;
      root_load  <= 1'b0;
    end else begin
      root_valid <= feed_valid;
      root_drain <= feed_drain;
      root_load  <= feed_load;
    end
  end

  // window shadow rows; at a row change the rows move up by one, so only the
  // new bottom row is fetched during the next template row
  logic [LANES_Y-1:0][SPAN-1:0][7:0] window_shadow;
  logic [LANES_Y-1:0][SPAN-1:0][7:0] window_work;

  for (genvar b = 0; b < LANES_Y; b++) begin : shadow_row
    for (genvar k = 0; k < WORDS; k++) begin : shadow_word
      localparam int WIDTH = (8 * k + 8 <= SPAN) ? 8 : SPAN - 8 * k;

      logic write_enable;

      assign write_enable = write_valid && !write_template && write_row == ROW_BITS'(b) && write_word == 4'(k);

      always_ff @(posedge gclk) begin
        if (root_load) begin
          if (b < LANES_Y - 1) begin
            window_shadow[b][8*k +: WIDTH] <= window_shadow[(b + 1) % LANES_Y][8*k +: WIDTH];
          end
        end else if (write_enable) begin
          window_shadow[b][8*k +: WIDTH] <= write_data[0 +: 8*WIDTH];
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (root_load) begin
        window_work[b] <= window_shadow[b];
      end else if (root_valid) begin
        window_work[b] <= {8'h00, window_work[b][SPAN-1:1]};
      end
    end

    assign window_pixels[b] = window_work[b][LANES_X-1:0];
  end

endmodule
