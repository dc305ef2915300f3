// PHY receive side: frames from a stimulus file onto RGMII, center-aligned
module rgmii_phy #(
    parameter int PORT = 0
) (
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd
);

    timeunit 1ns;
    timeprecision 1ps;

    typedef struct {
        real     start_ns;
        int      min_gap;
        int      preamble;
        int      error_at;
        int      stop_at;
        real     stop_ns;
        byte     data[];
    } frame_t;

    frame_t  frames[$];
    real     ppm_offset;
    real     drift_ppm;
    real     drift_period_ns;
    real     phase_ns;
    int      log_fd;

    function automatic real period_at(realtime t);
        real ppm;
        ppm = ppm_offset;
        if (drift_period_ns > 0)
            ppm = ppm + drift_ppm * $sin(2.0 * 3.14159265358979 * t / drift_period_ns);
        return 8.0 * (1.0 + ppm * 1.0e-6);
    endfunction

    // Stimulus
    task automatic load();
        int    fd;
        int    count;
        string word;
        string hex;
        int    size;
        int    filled;
        frame_t frame;
        fd = tb_pkg::open_input($sformatf("port%0d.txt", PORT));
        ppm_offset = 0;
        drift_ppm = 0;
        drift_period_ns = 0;
        phase_ns = 0;
        forever begin
            count = $fscanf(fd, "%s", word);
            if (count != 1 || word == "end")
                break;
            if (word == "clock") begin
                count = $fscanf(fd, "%f %f %f %f", ppm_offset, drift_ppm, drift_period_ns, phase_ns);
                if (count != 4)
                    $fatal(1, "port%0d.txt: bad clock line", PORT);
            end else if (word == "frame") begin
                count = $fscanf(fd, "%f %d %d %d %d %f %d", frame.start_ns, frame.min_gap,
                                frame.preamble, frame.error_at, frame.stop_at, frame.stop_ns, size);
                if (count != 7 || size < 1)
                    $fatal(1, "port%0d.txt: bad frame line", PORT);
                frame.data = new[size];
                filled = 0;
                while (filled < size) begin
                    if ($fscanf(fd, "%s", hex) != 1 || hex.len() % 2 != 0 || filled + hex.len() / 2 > size)
                        $fatal(1, "port%0d.txt: bad frame data", PORT);
                    for (int i = 0; i < hex.len() / 2; i++)
                        frame.data[filled + i] = byte'(hex.substr(2 * i, 2 * i + 1).atohex());
                    filled += hex.len() / 2;
                end
                frames.push_back(frame);
            end else begin
                $fatal(1, "port%0d.txt: unknown word %s", PORT, word);
            end
        end
        $fclose(fd);
        tb_pkg::frames_left += frames.size();
    endtask

    initial begin
        realtime rise;
        real     period;
        int      index;
        int      position;
        int      gap;
        logic    valid;
        logic    error;
        byte     value;
        bit      sending;
        frame_t  frame;

        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        load();
        log_fd = tb_pkg::open_log($sformatf("rx%0d.log", PORT));

        index = 0;
        gap = 1000;
        sending = 1'b0;
        rise = phase_ns + 4.0;
        forever begin
            period = period_at(rise);

            // Byte for this cycle
            valid = 1'b0;
            error = 1'b0;
            value = 8'h00;
            if (!sending && index < frames.size() && tb_pkg::traffic_started
                && $realtime >= tb_pkg::traffic_start + frames[index].start_ns
                && gap >= frames[index].min_gap) begin
                sending = 1'b1;
                frame = frames[index];
                position = -frame.preamble - 1;
            end
            if (sending) begin
                valid = 1'b1;
                if (position < -1)
                    value = 8'h55;
                else if (position == -1)
                    value = 8'hD5;
                else
                    value = frame.data[position];
                error = (position >= 0 && position == frame.error_at);
                gap = 0;
            end else begin
                gap = gap + 1;
            end

            // Rising half, data leads the clock by a quarter period
            #(rise - period / 4.0 - $realtime);
            rx_ctl = valid;
            rxd = value[3:0];
            #(rise - $realtime);
            rxc = 1'b1;
            if (sending && position == 0)
                $fdisplay(log_fd, "sfd %0d %0d", index, tb_pkg::to_ps(rise));

            // Falling half
            #(period / 4.0);
            rx_ctl = valid ^ error;
            rxd = value[7:4];
            #(period / 4.0);
            rxc = 1'b0;
            rise = rise + period;

            // Frame progress, a mid-frame stop freezes the clock
            if (sending) begin
                position = position + 1;
                if (frame.stop_at >= 0 && position == frame.stop_at) begin
                    $fdisplay(log_fd, "stop %0d %0d", index, tb_pkg::to_ps($realtime));
                    #(frame.stop_ns);
                    rx_ctl = 1'b0;
                    rise = $realtime + period;
                    $fdisplay(log_fd, "restart %0d %0d", index, tb_pkg::to_ps($realtime));
                    sending = 1'b0;
                    index = index + 1;
                    tb_pkg::frames_left -= 1;
                end else if (position == frame.data.size()) begin
                    $fdisplay(log_fd, "end %0d %0d", index, tb_pkg::to_ps($realtime));
                    sending = 1'b0;
                    index = index + 1;
                    tb_pkg::frames_left -= 1;
                end
            end

            // Host hold of the receive clock
            if (tb_pkg::rx_hold[PORT]) begin
                $fdisplay(log_fd, "hold %0d", tb_pkg::to_ps($realtime));
                wait (!tb_pkg::rx_hold[PORT]);
                rise = $realtime + period;
                $fdisplay(log_fd, "release %0d", tb_pkg::to_ps($realtime));
                if (sending) begin
                    $fdisplay(log_fd, "cut %0d %0d", index, tb_pkg::to_ps($realtime));
                    rx_ctl = 1'b0;
                    sending = 1'b0;
                    index = index + 1;
                    tb_pkg::frames_left -= 1;
                end
            end
        end
    end

endmodule
