// Descriptor unit: coarse descriptor storage in four banks and the point sampler.
module kpd_descriptor
  import kpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // REQUANTIZED CHANNELS
  input  logic               quant_valid,
  input  logic [7:0]         quant_channel,
  input  logic [7:0]         quant_value,
  input  cell_tag_t          quant_tag,

  // SLOT STATE FOR THE NEXT CELL
  input  cell_tag_t          next_tag,
  output logic               desc_slot_ready,

  input  frame_entry_t [1:0] frame_table,

  // BANDS
  input  logic               band_valid,
  input  band_t              band,
  output logic               band_ready,

  // RECORDS
  output logic               record_valid,
  output record_t            record,
  input  logic               record_ready
);

  logic            unit_clk;
  logic            input_clk;
  logic            tag_clk;
  logic [63:0]     byte_clk;

  // input stage
  logic            input_valid;
  logic            input_word;
  logic [63:0]     input_select;
  logic [7:0]      input_value;
  cell_tag_t       input_tag;

  // assembly
  logic [63:0][7:0] assembly;
  cell_tag_t       cell_tag;
  logic [1:0][5:0] word_count;
  logic            write_valid;
  logic            write_word;
  logic            word_pending;     // one word of the cell written

  // slots and progress
  logic [3:0]      slot_busy;
  logic [3:0]      slot_frame;
  logic [3:0][3:0] slot_owner;       // slot_row of the row held
  logic [1:0]      written_any;
  logic [1:0][5:0] written_row;
  logic [1:0][6:0] written_col;

  // sampler
  logic            release_valid;
  logic            release_all;
  logic            release_frame;
  logic [1:0]      release_slot;
  logic            read_request;
  logic [3:0][7:0] read_address;
  logic            read_grant;
  logic [3:0][255:0] read_data;
  logic            sampler_busy;

  // COARSE CLOCK GATE
  logic unit_enable;

  assign unit_enable = quant_valid | input_valid | write_valid | band_valid | sampler_busy;

  kpd_clock_gate u_clock_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // INPUT STAGE
  // Channels 65 to 128 are descriptor channels 0 to 63. The select flops enable the byte gates.
  logic       quant_descriptor;
  logic [5:0] quant_offset;

  assign quant_offset = 6'(quant_channel - 8'd65);
  assign quant_descriptor = quant_valid && (quant_channel >= 8'd65) && (quant_channel <= 8'd128);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_select <= '0;
    end
    else begin
      input_valid <= quant_descriptor;
      input_select <= quant_descriptor ? 64'd1 << quant_offset : '0;
    end
  end

  kpd_clock_gate u_clock_gate_input (
    .clk         (unit_clk),
    .enable      (quant_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= quant_offset[5];
    input_value <= quant_value;
    input_tag <= quant_tag;
  end

  // ASSEMBLY BUFFER
  for (genvar index = 0; index < 64; index++) begin : gen_byte
    kpd_clock_gate u_clock_gate_byte (
      .clk         (unit_clk),
      .enable      (input_select[index]),
      .force_on    (rst),
      .test_enable (scan_en),
      .gated_clk   (byte_clk[index])
    );

    logic [7:0] stored;

    always_ff @(posedge byte_clk[index]) begin
      stored <= input_value;
    end

    assign assembly[index] = stored;
  end

  kpd_clock_gate u_clock_gate_tag (
    .clk         (unit_clk),
    .enable      (input_valid),
    .force_on    (rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    cell_tag <= input_tag;
  end

  // WORD COMPLETION
  // Each word is written in the cycle after its 32nd byte lands, before a byte of the next cell
  // can reach it, so the buffer needs no second copy.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      word_count <= '0;
      write_valid <= 1'b0;
      write_word <= 1'b0;
    end
    else begin
      write_valid <= 1'b0;
      if (input_valid) begin
        if (word_count[input_word] == 6'd31) begin
          word_count[input_word] <= '0;
          write_valid <= 1'b1;
          write_word <= input_word;
        end
        else begin
          word_count[input_word] <= word_count[input_word] + 6'd1;
        end
      end
    end
  end

  // BANK WRITES AND READS
  // bank = 2 x slot_row[0] + col[0], address = (slot_row mod 4) / 2 x 80 + col / 2 x 2 + word
  logic [1:0]   write_bank;
  logic [7:0]   write_address;
  logic [255:0] write_data;

  assign write_bank = {cell_tag.slot_row[0], cell_tag.col[0]};
  assign write_address = (cell_tag.slot_row[1] ? 8'd80 : 8'd0) + {1'b0, cell_tag.col[6:1], write_word};
  assign write_data = write_word ? assembly[63:32] : assembly[31:0];
  assign read_grant = read_request && !write_valid;

  logic [3:0]      bank_write;
  logic [3:0]      bank_enable;
  logic [3:0][7:0] bank_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_valid && (write_bank == 2'(b));
      bank_enable[b] = bank_write[b] || read_grant;
      bank_address[b] = bank_write[b] ? write_address : read_address[b];
    end
  end

  kpd_sram u_desc_sram_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[0]),
    .we      (bank_write[0]),
    .addr    (bank_address[0]),
    .wdata   (write_data),
    .rdata   (read_data[0])
  );

  kpd_sram u_desc_sram_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[1]),
    .we      (bank_write[1]),
    .addr    (bank_address[1]),
    .wdata   (write_data),
    .rdata   (read_data[1])
  );

  kpd_sram u_desc_sram_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[2]),
    .we      (bank_write[2]),
    .addr    (bank_address[2]),
    .wdata   (write_data),
    .rdata   (read_data[2])
  );

  kpd_sram u_desc_sram_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable[3]),
    .we      (bank_write[3]),
    .addr    (bank_address[3]),
    .wdata   (write_data),
    .rdata   (read_data[3])
  );

  // SLOT STATE AND WRITE PROGRESS
  // A slot is marked when a cell of its row is written and freed by the sampler. The next cell
  // may write its slot when the slot is free or already holds that cell's row.
  logic [1:0] next_slot;

  assign next_slot = next_tag.slot_row[1:0];
  assign desc_slot_ready = !slot_busy[next_slot] || (slot_owner[next_slot] == next_tag.slot_row);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      slot_busy <= '0;
      written_any <= '0;
      word_pending <= 1'b0;
    end
    else begin
      if (release_valid) begin
        if (release_all) begin
          for (int s = 0; s < 4; s++) begin
            if (slot_frame[s] == release_frame)
              slot_busy[s] <= 1'b0;
          end
          written_any[release_frame] <= 1'b0;
        end
        else begin
          slot_busy[release_slot] <= 1'b0;
        end
      end
      if (write_valid) begin
        slot_busy[cell_tag.slot_row[1:0]] <= 1'b1;
        word_pending <= !word_pending;
        if (word_pending)
          written_any[cell_tag.frame] <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_valid) begin
      slot_frame[cell_tag.slot_row[1:0]] <= cell_tag.frame;
      slot_owner[cell_tag.slot_row[1:0]] <= cell_tag.slot_row;
      if (word_pending) begin
        written_row[cell_tag.frame] <= cell_tag.row;
        written_col[cell_tag.frame] <= cell_tag.col;
      end
    end
  end

  // SAMPLER
  kpd_sampler u_sampler (
    .clk           (unit_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .frame_table   (frame_table),
    .band_valid    (band_valid),
    .band          (band),
    .band_ready    (band_ready),
    .written_any   (written_any),
    .written_row   (written_row),
    .written_col   (written_col),
    .release_valid (release_valid),
    .release_all   (release_all),
    .release_frame (release_frame),
    .release_slot  (release_slot),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .record_valid  (record_valid),
    .record        (record),
    .record_ready  (record_ready),
    .busy          (sampler_busy)
  );

endmodule
