// =============================================================================
// cdeq_coef_store.sv
// Coefficient banks, bank roles and swap control
// =============================================================================

module cdeq_coef_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         read_valid,
    input  logic [5:0]   read_address,
    input  logic         block_start,
    input  logic         apply,
    input  logic [10:0]  apply_count,
    input  logic         regenerating,
    input  logic [31:0]  curv_new,
    input  logic         write_enable,
    input  logic [5:0]   write_address,
    input  logic [159:0] write_data,
    output logic [159:0] active_data,
    output logic [159:0] shadow_data,
    output logic [4:0]   blend_step,
    output logic         active_bank,
    output logic [4:0]   xfade_step,
    output logic         armed,
    output logic         crossfading,
    output logic         bank_valid,
    output logic [31:0]  curv_active
);

    localparam logic [4:0] LAST_STEP = 5'd16;

    logic        active;
    logic [4:0]  step;
    logic [1:0]  valid;
    logic [10:0] countdown;
    logic        expired;
    logic        swap;
    logic        block_active;
    logic [4:0]  block_step;
    logic        crossfade_block;

    logic [1:0]   read_bank;
    logic [1:0]   write_bank;
    logic [1:0]   read_pending;
    logic [255:0] read_word [2];

    // Swap decision at a block start.
    // The countdown is loaded one cycle after the token reached the south pins and
    // the block start arrives here one cycle after the west pins, so a value of 1
    // or less marks a block start at or after token cycle + count.
    assign expired = (countdown[10:1] == 10'd0);
    assign swap    = block_start & armed & ~regenerating & expired;

    // Role and step of the block on the input register
    always_comb begin
        block_active = active;
        block_step   = step;
        if (block_start) begin
            if (step == LAST_STEP) begin
                block_active = ~active;
                block_step   = 5'd0;
            end else if (step != 5'd0) begin
                block_step = step + 5'd1;
            end else if (swap) begin
                if (valid[active]) begin
                    block_step = 5'd1;
                end else begin
                    block_active = ~active;
                end
            end
        end
    end

    // Bank state
    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            step   <= 5'd0;
        end else begin
            active <= block_active;
            step   <= block_step;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
        end else if (apply) begin
            armed <= 1'b1;
        end else if (swap) begin
            armed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            countdown <= 11'd0;
        end else if (apply) begin
            countdown <= apply_count;
        end else if (countdown != 11'd0) begin
            countdown <= countdown - 11'd1;
        end
    end

    // A bank is valid once a regeneration has written its last word.
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 2'b00;
        end else if (apply) begin
            valid[~active] <= 1'b0;
        end else if (write_enable && write_address == 6'd63) begin
            valid[~active] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            curv_active <= 32'd0;
        end else if (block_active != active) begin
            curv_active <= curv_new;
        end
    end

    // Bank access, both banks read during a crossfade
    assign crossfade_block = (block_step != 5'd0);
    assign read_bank[0]    = read_valid & (~block_active | crossfade_block);
    assign read_bank[1]    = read_valid & (block_active | crossfade_block);
    assign write_bank[0]   = write_enable & active;
    assign write_bank[1]   = write_enable & ~active;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic       bank_ce;
        logic [5:0] bank_address;

        // Hold the bank idle during scan shift, so shifted patterns never write it.
        assign bank_ce      = (read_bank[bank] | write_bank[bank]) & ~scan_en;
        assign bank_address = write_bank[bank] ? write_address : read_address;

        cdeq_coef_bank u_bank (
            .clk     (clk),
            .ce_in   (bank_ce),
            .we_in   (write_bank[bank]),
            .addr_in (bank_address),
            .wd_in   ({96'd0, write_data}),
            .rd_out  (read_word[bank])
        );
    end

    // Read registers, sorted by role. The bank state in the cycle after a read is
    // that of the block being read, so it selects the roles and the step here. Data
    // of an invalid active bank is forced to zero, which gives zero coefficients
    // until the first swap.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 2'b00;
        end else begin
            read_pending <= read_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (!valid[active]) begin
            active_data <= 160'd0;
        end else if (read_pending[active]) begin
            active_data <= read_word[active][159:0];
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending[~active]) begin
            shadow_data <= read_word[~active][159:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            blend_step <= 5'd0;
        end else begin
            blend_step <= step;
        end
    end

    // Status
    assign active_bank = active;
    assign xfade_step  = step;
    assign crossfading = (step != 5'd0);
    assign bank_valid  = valid[active];

    // Checks
    // The power-on state is random until the first reset, so the checks
    // start with it.
`ifndef SYNTHESIS
    logic checking = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            checking <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst && checking) begin
            apply_when_idle: assert (!(apply && (regenerating || armed || crossfading)));
            bank_single_access: assert ((read_bank & write_bank) == 2'b00);
        end
    end
`endif

endmodule
