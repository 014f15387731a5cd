module mcr_store_memory (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // capture writes
  input  logic [95:0]          history,
  input  logic [15:0]          word_valid,
  input  logic [15:0][1:0]     word_shift,
  input  logic [7:0][12:0]     window_address,
  input  logic [7:0][6:0]      template_address,
  output logic                 write_pending,

  // row fetches
  input  logic                 rd_valid,
  output logic                 rd_ready,
  input  logic                 rd_template,
  input  logic [2:0]           rd_index,
  input  logic [9:0]           rd_addr,
  output logic                 rd_data_valid,
  output logic [63:0]          rd_data
);

  localparam int WINDOW_MACROS   = 25;
  localparam int TEMPLATE_MACROS = 4;
  localparam int MACROS          = WINDOW_MACROS + TEMPLATE_MACROS;

  // realigned word of each writer
  logic [15:0][63:0] word_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      unique case (word_shift[i])
        2'd0: word_data[i] = history[95:32];
        2'd1: word_data[i] = history[71:8];
        2'd2: word_data[i] = history[79:16];
        default: word_data[i] = history[87:24];
      endcase
    end
  end

  // request queue, two entries
  logic [1:0]  queue_count;
  logic [13:0] queue_entry [2];
  logic        queue_pop;
  logic        queue_push;

  assign rd_ready   = (queue_count != 2'd2);
  assign queue_push = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_entry[0] <= {rd_template, rd_index, rd_addr};
      end else begin
        queue_entry[1] <= {rd_template, rd_index, rd_addr};
      end
    end
  end

  // macro and address of the queue head
  logic        head_template;
  logic [2:0]  head_index;
  logic [9:0]  head_addr;
  logic [12:0] head_location;
  logic [4:0]  head_macro;
  logic [7:0]  head_word;

  assign {head_template, head_index, head_addr} = queue_entry[0];

  always_comb begin
    head_location = 13'({head_index, 5'b0}) * 13'd25 + {3'b0, head_addr};
    if (head_template) begin
      head_macro = 5'(WINDOW_MACROS) + {3'b0, head_index[2:1]};
      head_word  = {head_index[0], head_addr[6:0]};
    end else begin
      head_macro = head_location[12:8];
      head_word  = head_location[7:0];
    end
  end

  // issue stage; a bank with a write takes the write and the read stays in this stage
  logic              issue_pending;
  logic [MACROS-1:0] issue_select;
  logic [7:0]        issue_word;
  logic [MACROS-1:0] write_busy;
  logic [MACROS-1:0] hold_valid;
  logic              issue;

  assign issue     = issue_pending & ~|(issue_select & write_busy);
  assign queue_pop = (queue_count != 2'd0) & (~issue_pending | issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pending <= 1'b0;
    end else if (~issue_pending | issue) begin
      issue_pending <= (queue_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int m = 0; m < MACROS; m++) begin
        issue_select[m] <= (head_macro == 5'(m));
      end
      issue_word <= head_word;
    end
  end

  // macros
  logic [MACROS-1:0]        rsp_valid;
  logic [MACROS-1:0][63:0]  rsp_rdata;

  for (genvar m = 0; m < WINDOW_MACROS; m++) begin : g_window
    localparam int LOWER  = (m * 256) / 800;
    localparam int UPPER  = (m * 256 + 255) / 800;
    localparam bit SHARED = (LOWER != UPPER);

    mcr_store_bank #(
      .SHARED (SHARED)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en   (scan_en),
      .a_valid      (word_valid[LOWER] & (window_address[LOWER][12:8] == 5'(m))),
      .a_address    (window_address[LOWER][7:0]),
      .a_data       (word_data[LOWER]),
      .b_valid      (word_valid[UPPER] & (window_address[UPPER][12:8] == 5'(m))),
      .b_address    (window_address[UPPER][7:0]),
      .b_data       (word_data[UPPER]),
      .read_valid   (issue_pending & issue_select[m]),
      .read_address (issue_word),
      .write_busy   (write_busy[m]),
      .hold_valid   (hold_valid[m]),
      .rsp_valid    (rsp_valid[m]),
      .rsp_rdata    (rsp_rdata[m])
    );
  end

  for (genvar m = 0; m < TEMPLATE_MACROS; m++) begin : g_template
    mcr_store_bank #(
      .SHARED (1'b1)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en   (scan_en),
      .a_valid      (word_valid[8 + 2*m]),
      .a_address    ({1'b0, template_address[2*m]}),
      .a_data       (word_data[8 + 2*m]),
      .b_valid      (word_valid[9 + 2*m]),
      .b_address    ({1'b1, template_address[2*m + 1]}),
      .b_data       (word_data[9 + 2*m]),
      .read_valid   (issue_pending & issue_select[WINDOW_MACROS + m]),
      .read_address (issue_word),
      .write_busy   (write_busy[WINDOW_MACROS + m]),
      .hold_valid   (hold_valid[WINDOW_MACROS + m]),
      .rsp_valid    (rsp_valid[WINDOW_MACROS + m]),
      .rsp_rdata    (rsp_rdata[WINDOW_MACROS + m])
    );
  end

  assign write_pending = |hold_valid;

  // response select, one read in flight per cycle
  logic [63:0] rsp_merge;

  always_comb begin
    rsp_merge = '0;
    for (int m = 0; m < MACROS; m++) begin
      rsp_merge = rsp_merge | (rsp_rdata[m] & {64{rsp_valid[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= |rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|rsp_valid) begin
      rd_data <= rsp_merge;
    end
  end

endmodule
