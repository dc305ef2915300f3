// Host command execution and the control block (bridge_clk)
//
// Commands run one at a time in host order. Control-block accesses finish in
// the cycle they are decoded; every other address goes to core_clk over a
// four-phase handshake, and completes at once with IN_RESET while its domain
// is down, also when the core drops out under an access already in the crossing.
// Side effects happen when the access is decoded, except the domain resets,
// which start only once the link has taken the write's response.
module host_command import probe_pkg::*; (
    input  logic              clk,
    input  logic              rst,

    input  logic [31:0]       host_word,
    input  logic              host_word_valid,
    output logic              host_word_ready,
    input  logic              link_error,

    output logic [2:0]        response_status,
    output logic [23:0]       response_addr,
    output logic [31:0]       response_data,
    output logic              response_valid,
    input  logic              response_ready,

    output logic              credit_add,
    output logic [2:0]        credit_queue,
    output logic [23:0]       credit_words,

    output logic [10:0]       domain_rst_req,     // 0 core, 1 tx, 2 sdram, 3-10 rx
    input  logic [10:0]       domain_in_reset,    // synchronized
    input  logic              pll_locked,         // synchronized

    output logic              active_bank,
    input  logic              core_bank,          // synchronized, two samples agree
    input  logic              core_bank_settled,
    input  logic [1:0]        bank_idle,          // synchronized, idle in both samples

    output logic [3:0]        pair_enable,
    output logic              watchdog_kick,
    output logic [15:0]       watchdog_timeout,
    input  logic [7:0]        fault_status,       // synchronized levels
    input  logic [3:0]        relay_state,        // synchronized levels
    output logic [1:0]        phy_reset_n,

    output logic              cross_req,
    output logic              cross_we,
    output logic [23:0]       cross_addr,
    output logic [31:0]       cross_wdata,
    input  logic              cross_ack,          // synchronized
    input  logic [2:0]        cross_status,
    input  logic [31:0]       cross_rdata
);

    localparam logic [31:0] ID_VALUE      = 32'h53504341;
    localparam logic [31:0] VERSION_VALUE = 32'h00010000;
    localparam int          CROSS_LIMIT   = 2047;

    // Control addresses
    localparam logic [7:0] A_ID               = 8'h00;
    localparam logic [7:0] A_VERSION          = 8'h04;
    localparam logic [7:0] A_SCRATCH          = 8'h08;
    localparam logic [7:0] A_RESET_PULSE      = 8'h10;
    localparam logic [7:0] A_RESET_STATE      = 8'h14;
    localparam logic [7:0] A_RESET_COUNT      = 8'h18;
    localparam logic [7:0] A_LINK_ERRORS      = 8'h1C;
    localparam logic [7:0] A_PAIR_ENABLE      = 8'h20;
    localparam logic [7:0] A_WATCHDOG_TIMEOUT = 8'h24;
    localparam logic [7:0] A_WATCHDOG_KICK    = 8'h28;
    localparam logic [7:0] A_FAULT_STATUS     = 8'h2C;
    localparam logic [7:0] A_RELAY_STATE      = 8'h30;
    localparam logic [7:0] A_PHY_RESET        = 8'h34;
    localparam logic [7:0] A_CLS_COMMIT       = 8'h40;
    localparam logic [7:0] A_CLS_STATUS       = 8'h44;

    typedef enum logic [2:0] {
        S_FETCH,
        S_DATA,
        S_EXEC,
        S_CROSS,
        S_RESPOND
    } state_e;

    state_e      state;
    logic [23:0] addr;
    logic [31:0] wdata;
    logic        we;
    logic [2:0]  status;
    logic [31:0] rdata;

    // Control registers
    logic [31:0] scratch;
    logic [31:0] reset_count;
    logic [31:0] link_errors;
    logic        link_error_seen;
    logic [1:0]  phy_reset;
    logic [7:0]  fault_sticky;
    logic [7:0]  commits;
    logic [10:0] pulse_pending;

    // Fault release
    logic [3:0] pair_clear;
    logic       global_fault;

    assign global_fault = |fault_status[3:0];
    assign pair_clear   = {4{global_fault}} | fault_status[7:4];

    // Domain state
    logic        core_down;
    logic [10:0] reset_state;

    assign reset_state = domain_in_reset | domain_rst_req;
    assign core_down   = reset_state[0] || !pll_locked;

    // Decode
    logic       local_access;
    logic       table_access;
    logic       table_refused;
    logic       commit_refused;
    logic [2:0] local_status;
    logic [31:0] local_rdata;

    assign local_access   = addr[23:8] == 16'h0000;
    assign table_access   = addr[23:19] == 5'b00010;
    assign table_refused  = (addr[18] == active_bank) || !bank_idle[addr[18]]
                            || !core_bank_settled || (core_bank != active_bank);
    assign commit_refused = !core_bank_settled || (core_bank != active_bank);

    // Ring registers sit behind both the core and the SDRAM domain
    logic ring_access;

    assign ring_access = addr[23:12] == 12'h000 && (addr[11:8] == 4'hB || addr[11:8] == 4'hC);

    always_comb begin
        local_status = RSP_OK;
        local_rdata  = '0;
        case (addr[7:0])
            A_ID:               if (we) local_status = RSP_BAD_ADDR; else local_rdata = ID_VALUE;
            A_VERSION:          if (we) local_status = RSP_BAD_ADDR; else local_rdata = VERSION_VALUE;
            A_SCRATCH:          local_rdata = scratch;
            A_RESET_PULSE:      if (!we) local_status = RSP_BAD_ADDR;
            A_RESET_STATE:      if (we) local_status = RSP_BAD_ADDR; else local_rdata = {21'h0, reset_state};
            A_RESET_COUNT:      if (we) local_status = RSP_BAD_ADDR; else local_rdata = reset_count;
            A_LINK_ERRORS:      if (we) local_status = RSP_BAD_ADDR; else local_rdata = link_errors;
            A_PAIR_ENABLE:      local_rdata = {28'h0, pair_enable};
            A_WATCHDOG_TIMEOUT: local_rdata = {16'h0, watchdog_timeout};
            A_WATCHDOG_KICK:    if (!we) local_status = RSP_BAD_ADDR;
            A_FAULT_STATUS:     local_rdata = {24'h0, fault_sticky};
            A_RELAY_STATE:      if (we) local_status = RSP_BAD_ADDR; else local_rdata = {28'h0, relay_state};
            A_PHY_RESET:        local_rdata = {30'h0, phy_reset};
            A_CLS_COMMIT:       if (!we) local_status = RSP_BAD_ADDR;
                                else if (commit_refused) local_status = RSP_REFUSED;
            A_CLS_STATUS:       if (we) local_status = RSP_BAD_ADDR;
                                else local_rdata = {16'h0, commits, 4'h0, bank_idle, core_bank, active_bank};
            default:            local_status = RSP_BAD_ADDR;
        endcase
    end

    // Command sequence
    logic        local_write;
    logic [10:0] cross_timer;
    logic        cross_abort;

    // A fetch waits a cycle after a credit command, which the link adds in two steps
    assign host_word_ready = (state == S_FETCH && !credit_add) || (state == S_DATA);
    assign local_write     = (state == S_EXEC) && local_access && we && (local_status == RSP_OK);
    assign cross_abort     = core_down || (cross_timer == 11'(CROSS_LIMIT));

    assign response_valid  = state == S_RESPOND;
    assign response_status = status;
    assign response_addr   = addr;
    assign response_data   = rdata;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= S_FETCH;
            addr         <= '0;
            wdata        <= '0;
            we           <= 1'b0;
            status       <= RSP_OK;
            rdata        <= '0;
            credit_add   <= 1'b0;
            credit_queue <= '0;
            credit_words <= '0;
            cross_req    <= 1'b0;
            cross_we     <= 1'b0;
            cross_addr   <= '0;
            cross_wdata  <= '0;
            cross_timer  <= '0;
        end else begin
            credit_add <= 1'b0;
            case (state)
                S_FETCH: begin
                    if (host_word_valid && !credit_add) begin
                        addr  <= host_word[23:0];
                        rdata <= '0;
                        case (host_word[31:28])
                            4'h0: ;
                            4'h1: begin
                                we    <= 1'b1;
                                state <= S_DATA;
                            end
                            4'h2: begin
                                we    <= 1'b0;
                                wdata <= '0;
                                state <= S_EXEC;
                            end
                            4'h3: begin
                                credit_add   <= 1'b1;
                                credit_queue <= host_word[26:24];
                                credit_words <= host_word[23:0];
                            end
                            default: begin
                                status <= RSP_BAD_CMD;
                                state  <= S_RESPOND;
                            end
                        endcase
                    end
                end

                S_DATA: begin
                    if (host_word_valid) begin
                        wdata <= host_word;
                        state <= S_EXEC;
                    end
                end

                S_EXEC: begin
                    cross_timer <= '0;
                    if (local_access) begin
                        status <= local_status;
                        rdata  <= we ? '0 : local_rdata;
                        state  <= S_RESPOND;
                    end else if (table_access && !we) begin
                        status <= RSP_BAD_ADDR;
                        state  <= S_RESPOND;
                    end else if (core_down || (ring_access && reset_state[2])) begin
                        status <= RSP_IN_RESET;
                        state  <= S_RESPOND;
                    end else if (table_access && table_refused) begin
                        status <= RSP_REFUSED;
                        state  <= S_RESPOND;
                    end else begin
                        cross_we    <= we;
                        cross_addr  <= addr;
                        cross_wdata <= wdata;
                        state       <= S_CROSS;
                    end
                end

                // The request rises only after the previous acknowledge has
                // fallen, so an access aborted by a core reset never leaves an
                // acknowledge behind for the next one.
                S_CROSS: begin
                    cross_timer <= cross_timer + 1'b1;
                    if (cross_abort) begin
                        cross_req <= 1'b0;
                        status    <= RSP_IN_RESET;
                        state     <= S_RESPOND;
                    end else if (!cross_req && !cross_ack) begin
                        cross_req <= 1'b1;
                    end else if (cross_req && cross_ack) begin
                        cross_req <= 1'b0;
                        status    <= cross_status;
                        rdata     <= we ? '0 : cross_rdata;
                        state     <= S_RESPOND;
                    end
                end

                default: begin
                    if (response_ready)
                        state <= S_FETCH;
                end
            endcase
        end
    end

    // Control block
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            scratch          <= '0;
            pair_enable      <= '0;
            watchdog_timeout <= '0;
            phy_reset        <= '0;
            fault_sticky     <= '0;
            active_bank      <= 1'b0;
            commits          <= '0;
            pulse_pending    <= '0;
            link_errors      <= '0;
            link_error_seen  <= 1'b0;
        end else begin
            // Registered first, to keep the bus sampling off the counter's carry chain
            link_error_seen <= link_error;
            if (link_error_seen)
                link_errors <= link_errors + 1'b1;

            fault_sticky <= fault_sticky | fault_status;
            pair_enable  <= pair_enable & ~pair_clear;

            if (local_write) begin
                case (addr[7:0])
                    A_SCRATCH:          scratch <= wdata;
                    A_RESET_PULSE:      pulse_pending <= wdata[10:0];
                    A_PAIR_ENABLE:      pair_enable <= wdata[3:0] & ~pair_clear;
                    A_WATCHDOG_TIMEOUT: watchdog_timeout <= wdata[15:0];
                    A_FAULT_STATUS:     fault_sticky <= (fault_sticky & ~wdata[7:0]) | fault_status;
                    A_PHY_RESET:        phy_reset <= wdata[1:0];
                    A_CLS_COMMIT: begin
                        active_bank <= wdata[0];
                        commits     <= commits + 1'b1;
                    end
                    default: ;
                endcase
            end

            if (state == S_RESPOND && response_ready)
                pulse_pending <= '0;
        end
    end

    assign phy_reset_n = ~phy_reset;

    // Watchdog kicks. The kick crosses to osc_clk as a toggle, and two flips
    // closer than three osc cycles (about 1.2 us) would cancel. Kicks are merged
    // into a pending flag, and the toggle flips at most once per 256 cycles.
    logic       kick_pending;
    logic [7:0] kick_gap;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            watchdog_kick <= 1'b0;
            kick_pending  <= 1'b0;
            kick_gap      <= '0;
        end else begin
            if (kick_gap != 0)
                kick_gap <= kick_gap - 1'b1;
            if (kick_pending && kick_gap == 0) begin
                watchdog_kick <= !watchdog_kick;
                kick_pending  <= 1'b0;
                kick_gap      <= 8'hFF;
            end
            if (local_write && addr[7:0] == A_WATCHDOG_KICK)
                kick_pending <= 1'b1;
        end
    end

    // Domain reset pulses, 64 cycles each. The start is registered so that
    // the link's frame start does not run on into the reset counter.
    logic [10:0]      pulse_start;
    logic [10:0][5:0] pulse_timer;
    logic [3:0]       pulse_number;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            pulse_start <= '0;
        else
            pulse_start <= (state == S_RESPOND && response_ready) ? pulse_pending : '0;
    end

    always_comb begin
        pulse_number = '0;
        for (int i = 0; i < 11; i++)
            pulse_number = pulse_number + 4'(pulse_start[i]);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            domain_rst_req <= '0;
            pulse_timer    <= '0;
            reset_count    <= '0;
        end else begin
            reset_count <= reset_count + 32'(pulse_number);
            for (int i = 0; i < 11; i++) begin
                if (pulse_start[i]) begin
                    domain_rst_req[i] <= 1'b1;
                    pulse_timer[i]    <= 6'd63;
                end else if (domain_rst_req[i]) begin
                    if (pulse_timer[i] == 0)
                        domain_rst_req[i] <= 1'b0;
                    else
                        pulse_timer[i] <= pulse_timer[i] - 1'b1;
                end
            end
        end
    end

endmodule
