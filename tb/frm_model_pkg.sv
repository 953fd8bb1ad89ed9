package frm_model_pkg;

  import frm_stream_pkg::*;

  // CONTEXT STATES AND HYPOTHESIS KINDS
  localparam int STATE_OOF = 0;
  localparam int STATE_CONFIRM = 1;
  localparam int STATE_FRAMED = 2;
  localparam int STATE_MFRAMED = 3;

  localparam int KIND_DISABLED = 0;
  localparam int KIND_HUNT = 1;
  localparam int KIND_FRAME = 2;
  localparam int KIND_WILD = 3;
  localparam int WILD_RELEASE = 48;

  localparam int HOLD_PASSES = 32;

  // A hunt slot whose owner sends no byte is freed at the fourth tick of a prescaler that ticks every 16,384
  // cycles, so between 3 and 4 tick periods after the owner's last byte. The bench counts from the cycle that
  // drives the byte, which reaches stage I a cycle later, and a slot granted to it is taken two cycles after that.
  localparam longint IDLE_TICK_CYCLES = 16384;
  localparam longint IDLE_TICKS = 4;
  localparam longint IDLE_KEPT_CYCLES = (IDLE_TICKS - 1) * IDLE_TICK_CYCLES;
  localparam longint IDLE_FREED_CYCLES = IDLE_TICKS * IDLE_TICK_CYCLES + 3;
  localparam longint NEVER = -(longint'(1) << 40);

  localparam int WRITE_APPLIED = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int WRITE_UNKNOWN = 2;
  localparam int MAX_HYPOTHESES = 64;

  // REPORTING
  int error_count = 0;
  int error_limit = 30;
  int verbose = 0;
  int trace_engine = -1;
  int trace_channel = -1;
  longint report_cycle = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit) $display("ERROR cycle %0d: %s", report_cycle, text);
  endfunction

  function automatic int format_of(bit [2:0] mode);
    if (mode[1] == 0) return mode[0] ? FORMAT_ESF : FORMAT_SF;
    return mode[0] ? FORMAT_E1_CRC4 : FORMAT_E1;
  endfunction

  function automatic bit [2:0] mode_of(int format);
    case (format)
      FORMAT_SF: return 3'b100;
      FORMAT_ESF: return 3'b101;
      FORMAT_E1: return 3'b110;
      default: return 3'b111;
    endcase
  endfunction

  function automatic string format_name(int format);
    case (format)
      FORMAT_SF: return "SF";
      FORMAT_ESF: return "ESF";
      FORMAT_E1: return "E1";
      default: return "E1-CRC4";
    endcase
  endfunction

  // Reframe bound in bytes of the channel, from the hold limit of the hunt: a pass per window
  // plus a partial first window for each half, the visit that takes the handover, and the
  // longest confirmation (SF up to 12 frames to the Fs transition, ESF 4 frames to the next
  // FPS bit, E1 the next NFAS and the FAS after it).
  function automatic int reframe_bound_bytes(int format);
    int bits;
    case (format)
      FORMAT_SF: bits = (HOLD_PASSES + 1) * 386 + 12 * 193 + 16;
      FORMAT_ESF: bits = 2 * (HOLD_PASSES + 1) * 772 + 4 * 193 + 16;
      default: bits = (HOLD_PASSES + 1) * 512 + 3 * 256 + 16;
    endcase
    return (bits + 7) / 8;
  endfunction

  // Fewest bytes from the grant to the handover: two passes for SF and E1, seventeen for ESF
  function automatic int hunt_least_bytes(int format);
    case (format)
      FORMAT_SF: return 2 * 386 / 8;
      FORMAT_ESF: return 17 * 772 / 8;
      default: return 2 * 512 / 8;
    endcase
  endfunction

  function automatic int hunt_bound_bytes(int format);
    int bits;
    case (format)
      FORMAT_SF: bits = (HOLD_PASSES + 1) * 386;
      FORMAT_ESF: bits = 2 * (HOLD_PASSES + 1) * 772;
      default: bits = (HOLD_PASSES + 1) * 512;
    endcase
    return (bits + 7) / 8;
  endfunction

  typedef struct {
    bit forward;
    bit [4:0] timeslot;
    bit [7:0] data;
    bit frame_mark;
    bit mframe_mark;
    bit lof;
    bit crc_error;
    bit align_change;
    bit sig_request;
    bit [4:0] sig_timeslot;
    bit [7:0] sig_mask;
    bit [7:0] sig_bits;
  } step_result_t;

  typedef struct packed {
    bit valid;
    bit [8:0] channel;
    bit [4:0] timeslot;
    bit [7:0] data;
    bit frame_mark;
    bit mframe_mark;
  } egress_t;

  typedef struct {
    longint seq;
    bit [25:0] word;
    bit [25:0] care;
    bit optional;
  } predicted_event_t;

  // Timeslot and ABCD are compared only with a signaling change; care clears what the bench cannot know
  function automatic bit event_equal(predicted_event_t expected, bit [25:0] seen);
    bit [25:0] care;
    care = expected.care;
    if (!expected.word[22]) care[12:0] = 0;
    return ((expected.word ^ seen) & care) == 0;
  endfunction

  function automatic string event_text(bit [25:0] word);
    return $sformatf("{lof %0d crc %0d align %0d sig %0d chan %0d ts %0d abcd %h/%h}", word[25], word[24],
                     word[23], word[22], word[21:13], word[12:8], word[7:4], word[3:0]);
  endfunction

  function automatic string egress_text(egress_t value);
    if (!value.valid) return "none";
    return $sformatf("{chan %0d ts %0d data %02h frame %0d mframe %0d}", value.channel, value.timeslot,
                     value.data, value.frame_mark, value.mframe_mark);
  endfunction

  // One possible state of a channel in the design, with the events it still owes
  class frm_hypothesis;
    int kind;
    bit [2:0] mode;
    int epoch;
    bit old_world;
    bit new_world;
    int state;
    int frame;
    int bitpos;
    bit [3:0] errhist;
    bit [5:0] crc_run;
    bit [5:0] crc_prev;
    bit [6:0] resid;
    int cas_pos;
    bit cas_ok;
    bit primed;
    bit crc_ok;
    bit frame_partial;
    bit crc_run_known;
    bit crc_prev_known;
    bit fs_previous;
    bit [5:0] shift_value;
    bit [5:0] shift_known;
    predicted_event_t pending[$];
    step_result_t result;
    bit fork_request;
    bit wrap_seen;
    bit ts0_bit1;                      // TS0 bit 1 of the frame being received, acted on when TS0 completes

    function new(int kind_select, bit [2:0] mode_select, int epoch_select);
      kind = kind_select;
      mode = mode_select;
      epoch = epoch_select;
      old_world = 1;
      new_world = 0;
      clear_fields();
      result = '{default: 0};
    endfunction

    function void clear_fields();
      state = STATE_OOF;
      frame = 0;
      bitpos = 0;
      errhist = 0;
      crc_run = 0;
      crc_prev = 0;
      resid = 0;
      cas_pos = 0;
      cas_ok = 0;
      primed = 0;
      crc_ok = 0;
      frame_partial = 0;
      crc_run_known = 1;
      crc_prev_known = 1;
      fs_previous = 0;
      shift_value = 0;
      shift_known = 6'b111111;
      fork_request = 0;
      wrap_seen = 0;
    endfunction

    function frm_hypothesis copy();
      frm_hypothesis other;
      other = new(kind, mode, epoch);
      other.old_world = old_world;
      other.new_world = new_world;
      other.state = state;
      other.frame = frame;
      other.bitpos = bitpos;
      other.errhist = errhist;
      other.crc_run = crc_run;
      other.crc_prev = crc_prev;
      other.resid = resid;
      other.cas_pos = cas_pos;
      other.cas_ok = cas_ok;
      other.primed = primed;
      other.crc_ok = crc_ok;
      other.frame_partial = frame_partial;
      other.crc_run_known = crc_run_known;
      other.crc_prev_known = crc_prev_known;
      other.fs_previous = fs_previous;
      other.shift_value = shift_value;
      other.shift_known = shift_known;
      other.pending = pending;
      other.result = result;
      return other;
    endfunction

    function bit is_e1();
      return mode[1];
    endfunction

    function bit forwarding();
      if (kind != KIND_FRAME) return 0;
      if (is_e1()) return state == STATE_FRAMED || state == STATE_MFRAMED;
      return state == STATE_MFRAMED;
    endfunction

    // Handover from the hunt at the first bit of this byte
    function void handover(int true_frame, int true_bitpos);
      kind = KIND_FRAME;
      clear_fields();
      state = STATE_CONFIRM;
      bitpos = true_bitpos;
      if (is_e1()) begin
        frame = true_frame % 2;
        frame_partial = 1;
      end else if (mode[0] == 0) begin
        frame = true_frame % 4;
        frame_partial = 1;
        fs_previous = 1;
      end else begin
        frame = true_frame;
      end
      crc_run_known = 0;
      crc_prev_known = is_e1();
    endfunction

    function void lose();
      if (state == STATE_FRAMED || state == STATE_MFRAMED) result.lof = 1;
      kind = KIND_HUNT;
      clear_fields();
    endfunction

    function int frame_modulus();
      if (frame_partial) return is_e1() ? 2 : 4;
      return multiframe_length(format_of(mode));
    endfunction

    function int residual_count();
      if (is_e1()) return bitpos % 8;
      if (bitpos == 0) return 0;
      return (bitpos - 1) % 8;
    endfunction

    // DS1 F bit
    function void ds1_framing_bit(bit value);
      bit error;
      if (mode[0] == 0) begin
        if (frame % 2 == 0) begin
          error = value != (((frame / 2) % 2) == 0);
          errhist = {errhist[2:0], error};
          if ($countones(errhist) >= 2) lose();
        end else if (state == STATE_CONFIRM) begin
          if (value == 1 && fs_previous == 0) begin
            frame = 5;
            frame_partial = 0;
            state = STATE_MFRAMED;
            errhist = 0;
            crc_prev = 0;
            result.align_change = 1;
          end
          fs_previous = value;
        end else begin
          error = value != sf_framing_bit(frame);
          errhist = {errhist[2:0], error};
          if ($countones(errhist) >= 2) lose();
        end
      end else begin
        if (frame % 4 == 3) begin
          if (state == STATE_CONFIRM) begin
            if (value == esf_fps_bit(frame)) begin
              state = STATE_MFRAMED;
              result.align_change = 1;
            end else begin
              lose();
            end
          end else begin
            error = value != esf_fps_bit(frame);
            errhist = {errhist[2:0], error};
            if ($countones(errhist) >= 2) lose();
          end
        end else if (frame % 4 == 1) begin
          int index;
          index = (frame - 1) / 4 + 1;
          crc_prev[6 - index] = crc_prev[6 - index] ^ value;
          if (index == 6 && state == STATE_MFRAMED && crc_ok) begin
            if (!crc_prev_known) report_error("model: CRC-6 check on an unknown remainder");
            if (crc_prev != 0) result.crc_error = 1;
          end
        end
      end
    endfunction

    function void ds1_timeslot_done(int timeslot, bit [7:0] data);
      if (state != STATE_MFRAMED) return;
      result.forward = 1;
      result.timeslot = 5'(timeslot);
      result.data = data;
      result.frame_mark = timeslot == 0;
      result.mframe_mark = timeslot == 0 && frame == 0;
      if (frame == 5 || frame == 11 || (mode[0] && (frame == 17 || frame == 23))) begin
        int position;
        position = 7 - (frame / 6);
        result.sig_request = 1;
        result.sig_timeslot = 5'(timeslot);
        result.sig_mask = 8'h00;
        result.sig_mask[position] = 1'b1;
        result.sig_bits = 8'h00;
        result.sig_bits[position] = data[0];
      end
    endfunction

    function void ds1_frame_wrap();
      bit multiframe_end;
      multiframe_end = !frame_partial && frame == multiframe_length(format_of(mode)) - 1;
      frame = (frame + 1) % frame_modulus();
      if (!multiframe_end) return;
      if (state == STATE_MFRAMED) begin
        if (mode[0]) begin
          crc_prev = crc_run;
          crc_prev_known = crc_run_known;
          crc_ok = wrap_seen;
          crc_run = 0;
          crc_run_known = 1;
        end
        primed = wrap_seen;
        wrap_seen = 1;
      end else begin
        crc_run_known = 0;
      end
    endfunction

    function void ds1_bit(bit value);
      if (bitpos == 0) begin
        if (mode[0]) crc_run = crc6_next(crc_run, 1'b1);
        ds1_framing_bit(value);
        if (kind != KIND_FRAME) return;
      end else begin
        int timeslot;
        bit [7:0] data;
        timeslot = (bitpos - 1) / 8;
        data = {resid, value};
        resid = {resid[5:0], value};
        if (mode[0]) crc_run = crc6_next(crc_run, value);
        if ((bitpos - 1) % 8 == 7) ds1_timeslot_done(timeslot, data);
      end
      bitpos++;
      if (bitpos == 193) begin
        bitpos = 0;
        ds1_frame_wrap();
      end
    endfunction

    // E1 multiframe alignment from the NFAS bit-1 shift register
    function void e1_enter_mframed();
      frame = 11;
      frame_partial = 0;
      state = STATE_MFRAMED;
      crc_run = 0;
      crc_run_known = 0;
      crc_prev = 0;
      crc_prev_known = 1;
      crc_ok = 0;
      errhist[3] = 0;
      result.align_change = 1;
    endfunction

    function void e1_bit(bit value);
      int timeslot;
      int position;
      bit crc_bit;
      bit [7:0] data;
      timeslot = bitpos / 8;
      position = bitpos % 8;
      crc_bit = value;
      data = {resid, value};

      // TS0 bit 1 and bit 2
      // Bit 1 takes part in the CRC as 0 in the FAS frames as it arrives, but the engine acts on it when the TS0
      // byte completes (specification, section E1 framing).
      if (timeslot == 0 && position == 0) begin
        if (frame % 2 == 0) crc_bit = 0;
        ts0_bit1 = value;
      end
      if (timeslot == 0 && position == 1 && frame % 2 == 1 && state == STATE_CONFIRM && errhist[0] == 0) begin
        if (value) errhist[0] = 1;
        else begin
          lose();
          return;
        end
      end

      if (mode[0] && state == STATE_MFRAMED) crc_run = {2'b00, crc4_next(crc_run[3:0], crc_bit)};
      resid = {resid[5:0], value};

      // timeslot byte complete
      if (position == 7 && timeslot == 0) begin
        if (frame % 2 == 0) begin
          if (mode[0] && state == STATE_MFRAMED) begin
            int index;
            index = (frame % 8) / 2 + 1;
            crc_prev[4 - index] = crc_prev[4 - index] ^ ts0_bit1;
            if (index == 4 && crc_ok) begin
              if (!crc_prev_known) report_error("model: CRC-4 check on an unknown remainder");
              if (crc_prev[3:0] != 0) result.crc_error = 1;
            end
          end
        end else if (mode[0] && state == STATE_FRAMED) begin
          shift_value = {shift_value[4:0], ts0_bit1};
          shift_known = {shift_known[4:0], 1'b1};
          if (((shift_value ^ 6'b001011) & shift_known) == 0) begin
            if (shift_known == 6'b111111) wrap_seen = 1;
            else fork_request = 1;
          end
        end else if (mode[0] && state == STATE_MFRAMED && frame <= 11) begin
          if (ts0_bit1 != e1_mfas_bit(frame)) begin
            state = STATE_FRAMED;
            result.align_change = 1;
            shift_known = 0;
            errhist[3] = 0;
          end
        end
      end
      if (position == 7 && timeslot == 0 && wrap_seen && state == STATE_FRAMED) begin
        wrap_seen = 0;
        e1_enter_mframed();
      end
      if (position == 7) begin
        if (timeslot == 0 && frame % 2 == 0) begin
          bit fas_ok;
          fas_ok = data[6:0] == 7'b0011011;
          if (state == STATE_CONFIRM) begin
            if (errhist[0]) begin
              if (fas_ok) begin
                state = STATE_FRAMED;
                errhist = 0;
                result.align_change = 1;
              end else begin
                lose();
                return;
              end
            end
          end else begin
            if (fas_ok) errhist[1:0] = 0;
            else begin
              errhist[1:0] = errhist[1:0] + 1;
              if (errhist[1:0] == 3) begin
                lose();
                return;
              end
            end
          end
        end
        if (state == STATE_FRAMED || state == STATE_MFRAMED) begin
          result.forward = 1;
          result.timeslot = 5'(timeslot);
          result.data = data;
          result.frame_mark = timeslot == 0;
          result.mframe_mark = timeslot == 0 && frame == 0 && state == STATE_MFRAMED;
          if (timeslot == 16) begin
            if (!cas_ok) begin
              if (data[7:4] == 0) begin
                cas_ok = 1;
                cas_pos = 0;
              end
            end else if (cas_pos == 0) begin
              if (data[7:4] != 0) begin
                cas_ok = 0;
                primed = 0;
              end
            end else begin
              result.sig_request = 1;
              result.sig_timeslot = 5'(cas_pos);
              result.sig_mask = 8'hff;
              result.sig_bits = data;
            end
          end
        end
      end

      // frame and multiframe counters
      bitpos++;
      if (bitpos == 256) begin
        bitpos = 0;
        frame = (frame + 1) % frame_modulus();
        cas_pos = (cas_pos + 1) % 16;
        if (cas_pos == 0 && cas_ok) primed = 1;
        if (state == STATE_MFRAMED && frame % 8 == 0) begin
          crc_prev = crc_run;
          crc_prev_known = crc_run_known;
          crc_ok = errhist[3];
          errhist[3] = 1;
          crc_run = 0;
          crc_run_known = 1;
        end
      end
    endfunction

    function void walk_bit(bit value);
      if (kind != KIND_FRAME) return;
      if (is_e1()) e1_bit(value);
      else ds1_bit(value);
    endfunction

    // Context as a read returns it, with the fields the specification leaves open masked
    function void context_image(output bit [47:0] value, output bit [47:0] mask);
      value = 0;
      mask = 0;
      if (kind == KIND_DISABLED) begin
        mask = '1;
        return;
      end
      value[47:45] = mode;
      if (kind == KIND_WILD) begin
        mask[47:45] = '1;
        return;
      end
      mask[47:43] = '1;
      if (kind == KIND_HUNT) return;
      value[44:43] = 2'(state);
      value[42:38] = 5'(frame);
      value[37:30] = 8'(bitpos);
      value[29:26] = errhist;
      value[13:7] = resid;
      value[6:3] = 4'(cas_pos);
      value[2] = cas_ok;
      value[1] = primed;
      value[0] = crc_ok;
      mask[37:30] = '1;
      if (frame_partial) mask[38 +: 2] = is_e1() ? 2'b01 : 2'b11;
      else mask[42:38] = '1;
      for (int i = 0; i < residual_count(); i++) mask[7 + i] = 1;
      mask[1] = is_e1();
      if (!is_e1()) begin
        if (mode[0] == 0 || state == STATE_MFRAMED) mask[29:26] = '1;
        if (mode[0]) begin
          value[25:20] = crc_run;
          value[19:14] = crc_prev;
          if (crc_run_known && state == STATE_MFRAMED) mask[25:20] = '1;
          if (crc_prev_known && state == STATE_MFRAMED) mask[19:14] = '1;
        end
      end else begin
        mask[6:2] = '1;
        if (state == STATE_CONFIRM) mask[26] = 1;
        else mask[27:26] = '1;
        if (mode[0]) begin
          mask[0] = 1;
          if (state == STATE_MFRAMED) begin
            mask[29] = 1;
            value[23:20] = crc_run[3:0];
            value[17:14] = crc_prev[3:0];
            if (crc_run_known) mask[23:20] = '1;
            if (crc_prev_known) mask[17:14] = '1;
          end
        end
      end
    endfunction

    function bit [127:0] key();
      bit [127:0] value;
      value = 0;
      value[1:0] = 2'(kind);
      value[4:2] = mode;
      if (kind != KIND_FRAME) return value;
      value[22:21] = 2'(state);
      value[27:23] = 5'(frame_partial ? frame % frame_modulus() : frame);
      value[35:28] = 8'(bitpos);
      value[39:36] = errhist;
      value[45:40] = crc_run_known ? crc_run : 6'h00;
      value[46] = crc_run_known;
      value[52:47] = crc_prev_known ? crc_prev : 6'h00;
      value[53] = crc_prev_known;
      value[60:54] = resid;
      value[64:61] = 4'(cas_pos);
      value[65] = cas_ok;
      value[66] = primed;
      value[67] = crc_ok;
      value[68] = frame_partial;
      value[69] = fs_previous;
      value[83] = wrap_seen;
      value[75:70] = shift_value & shift_known;
      value[81:76] = shift_known;
      return value;
    endfunction

    function bit same_pending(frm_hypothesis other);
      if (pending.size() != other.pending.size()) return 0;
      foreach (pending[i]) begin
        if (pending[i].seq != other.pending[i].seq) return 0;
        if (pending[i].word != other.pending[i].word) return 0;
        if (pending[i].care != other.pending[i].care) return 0;
      end
      return 1;
    endfunction

    function string describe();
      if (kind == KIND_DISABLED) return $sformatf("disabled epoch %0d", epoch);
      if (kind == KIND_HUNT) return $sformatf("hunting %s epoch %0d", format_name(format_of(mode)), epoch);
      if (kind == KIND_WILD) return $sformatf("false lock %s epoch %0d", format_name(format_of(mode)), epoch);
      return $sformatf("%s state %0d frame %0d%s bitpos %0d errhist %b primed %0d cas %0d/%0d crc_ok %0d",
                       format_name(format_of(mode)), state, frame, frame_partial ? "(partial)" : "", bitpos,
                       errhist, primed, cas_ok, cas_pos, crc_ok);
    endfunction
  endclass

  // A ring write whose moment of effect is not known to the bench
  typedef struct {
    int epoch;
    bit [2:0] mode;
    longint start_cycle;
    longint end_cycle;
    bit ended;
    bit certain;
  } pending_write_t;

  typedef struct {
    int id;
    longint start_cycle;
    longint end_cycle;
    bit ended;
    bit frozen;
    bit [47:0] returned;
  } read_watch_t;

  class frm_channel_model;
    int engine;
    int number;
    frm_hypothesis hypotheses[$];
    frm_stream stream;
    int epoch;
    pending_write_t writes[$];
    read_watch_t watches[$];
    bit [47:0] watch_values[int][$];
    bit [47:0] watch_masks[int][$];
    bit armed;
    int armed_bytes;
    int bound_bytes;
    int reframe_count;
    int reframe_bytes_max;
    longint bytes_forwarded;
    bit was_forwarding;
    int true_run;
    int false_locks;
    int bytes_seen;
    int handover_at;
    int handover_earliest;
    bit exact_hunt;
    longint last_byte_cycle;           // the bench's cycle of the last byte it sent

    function new(int engine_index, int channel_number);
      frm_hypothesis disabled;
      engine = engine_index;
      number = channel_number;
      epoch = 0;
      disabled = new(KIND_DISABLED, 3'b000, 0);
      hypotheses.push_back(disabled);
      armed = 0;
      armed_bytes = 0;
      bound_bytes = 0;
      reframe_count = 0;
      reframe_bytes_max = 0;
      bytes_forwarded = 0;
      was_forwarding = 0;
      true_run = 0;
      false_locks = 0;
      bytes_seen = 0;
      handover_at = -1;
      handover_earliest = 0;
      exact_hunt = 0;
      last_byte_cycle = NEVER;
    endfunction

    // The hunt must hand over at byte index (counted from 0 at the next byte), and nowhere before
    function void expect_handover(int index);
      bytes_seen = 0;
      handover_at = index;
      exact_hunt = 1;
    endfunction

    // No handover within this many more bytes, as for a hunt that takes its slot at the next byte
    function void no_handover_within(int count);
      handover_earliest = bytes_seen + count;
    endfunction

    function void arm(int bound);
      armed = 1;
      armed_bytes = 0;
      bound_bytes = bound;
    endfunction

    function bit all_forwarding();
      foreach (hypotheses[i]) if (!hypotheses[i].forwarding()) return 0;
      return hypotheses.size() > 0;
    endfunction

    function bit any_forwarding();
      foreach (hypotheses[i]) if (hypotheses[i].forwarding()) return 1;
      return 0;
    endfunction

    function bit enabled_in_all();
      foreach (hypotheses[i]) if (hypotheses[i].kind == KIND_DISABLED) return 0;
      return 1;
    endfunction

    function void reset_to_disabled();
      frm_hypothesis disabled;
      hypotheses.delete();
      epoch++;
      disabled = new(KIND_DISABLED, 3'b000, epoch);
      hypotheses.push_back(disabled);
      writes.delete();
      foreach (watches[w]) watches[w].frozen = 1;
      armed = 0;
      was_forwarding = 0;
      handover_at = -1;
      exact_hunt = 0;
    endfunction

    function void snapshot_watches(longint cycle);
      foreach (watches[w]) begin
        if (!watches[w].frozen && watches[w].start_cycle <= cycle &&
            (!watches[w].ended || cycle <= watches[w].end_cycle)) begin
          foreach (hypotheses[i]) begin
            bit [47:0] value;
            bit [47:0] mask;
            hypotheses[i].context_image(value, mask);
            watch_values[watches[w].id].push_back(value);
            watch_masks[watches[w].id].push_back(mask);
          end
          foreach (writes[k]) begin
            frm_hypothesis written;
            bit [47:0] value;
            bit [47:0] mask;
            if (writes[k].start_cycle > cycle) continue;
            written = new(writes[k].mode[2] ? KIND_HUNT : KIND_DISABLED, writes[k].mode[2] ? writes[k].mode : 3'b000,
                          writes[k].epoch);
            written.context_image(value, mask);
            watch_values[watches[w].id].push_back(value);
            watch_masks[watches[w].id].push_back(mask);
          end
        end
      end
    endfunction

    function void resolve_writes_at(longint cycle);
      for (int w = writes.size() - 1; w >= 0; w--) begin
        if (writes[w].ended && cycle >= writes[w].end_cycle) begin
          if (writes[w].certain) begin
            for (int i = hypotheses.size() - 1; i >= 0; i--)
              if (!hypotheses[i].new_world) hypotheses.delete(i);
            if (hypotheses.size() == 0) begin
              frm_hypothesis written;
              written = new(writes[w].mode[2] ? KIND_HUNT : KIND_DISABLED, writes[w].mode[2] ? writes[w].mode : 3'b000,
                            writes[w].epoch);
              hypotheses.push_back(written);
            end
          end
          foreach (hypotheses[i]) begin
            hypotheses[i].old_world = 1;
            hypotheses[i].new_world = 0;
          end
          writes.delete(w);
        end
      end
    endfunction

    function string describe_all();
      string text;
      text = "";
      foreach (hypotheses[i]) text = {text, "\n      ", hypotheses[i].describe()};
      return text;
    endfunction
  endclass

  // Saturating counter whose exact increments are only partly known
  class frm_counter_range;
    longint low;
    longint high;

    function new();
      low = 0;
      high = 0;
    endfunction

    function void add(longint certain, longint possible);
      low += certain;
      high += certain + possible;
    endfunction

    function void clear();
      low = 0;
      high = 0;
    endfunction
  endclass

  // Everything one engine owes at its egress and event ports
  class frm_engine_model;
    int index;
    frm_channel_model channels[512];
    bit [31:0] signaling[1024];
    bit group_e1[84];
    bit group_pending[84];
    bit group_pending_type[84];
    longint group_start[84];
    longint group_end[84];
    bit group_ended[84];
    predicted_event_t predicted[$];
    bit [25:0] delivered[$];
    longint delivered_cycle[$];
    longint delivered_count;
    longint matched_count;
    longint skipped_count;
    longint overflow_reported;
    longint raised_count;
    bit strict_events;
    longint frontier_seq;
    int pending_owners[int];
    int writing_channels[int];
    int watching_channels[int];
    longint wild_channels[int];
    bit [31:0] signaling_unknown[1024];
    longint tolerated_count;
    int false_locks;
    frm_counter_range illegal_bytes;
    longint egress_count;
    bit cut_window;
    bit cut_done;
    longint last_processed_cycle;

    function new(int engine_index);
      index = engine_index;
      for (int c = 0; c < 512; c++) channels[c] = new(engine_index, c);
      foreach (signaling[i]) signaling[i] = 0;
      foreach (signaling_unknown[i]) signaling_unknown[i] = 0;
      tolerated_count = 0;
      false_locks = 0;
      foreach (group_e1[g]) begin
        group_e1[g] = 0;
        group_pending[g] = 0;
        group_pending_type[g] = 0;
        group_start[g] = 0;
        group_end[g] = 0;
        group_ended[g] = 0;
      end
      delivered_count = 0;
      matched_count = 0;
      skipped_count = 0;
      overflow_reported = 0;
      raised_count = 0;
      strict_events = 1;
      frontier_seq = 0;
      illegal_bytes = new();
      egress_count = 0;
      cut_window = 0;
      cut_done = 0;
      last_processed_cycle = 0;
    endfunction

    // SIGNALING STORE
    function int signaling_word(int channel, bit e1, int timeslot);
      int group;
      int member;
      group = channel / 4;
      member = channel % 4;
      if (!e1) return 12 * group + 3 * member + timeslot / 8;
      return 12 * group + 4 * member + (timeslot % 16) / 4;
    endfunction

    function bit [3:0] nibble(int word, int position);
      return signaling[word][4 * position +: 4];
    endfunction

    // GROUP TYPE, possibly changing inside a write window
    function void group_types(int group, longint cycle, output bit may_ds1, output bit may_e1);
      may_ds1 = !group_e1[group];
      may_e1 = group_e1[group];
      if (group_pending[group] && cycle >= group_start[group]) begin
        if (group_ended[group] && cycle >= group_end[group]) begin
          may_ds1 = !group_pending_type[group];
          may_e1 = group_pending_type[group];
        end else begin
          if (group_pending_type[group]) may_e1 = 1;
          else may_ds1 = 1;
        end
      end
    endfunction

    // The same, settling a write once the items have passed its end
    function void group_types_at(int group, longint cycle, output bit may_ds1, output bit may_e1);
      group_types(group, cycle, may_ds1, may_e1);
      if (group_pending[group] && group_ended[group] && cycle >= group_start[group] && cycle >= group_end[group]) begin
        group_e1[group] = group_pending_type[group];
        group_pending[group] = 0;
      end
    endfunction

    // HUNT SLOTS
    // Most slots the channels can hold at a cycle, two for an ESF channel. Only a channel that may hunt holds one.
    // A group write frees the slots of its members, and then a member whose bytes are illegal or whose context is
    // stale cannot take another. The idle bound frees the slot of a channel that has sent no byte for it.
    function int slots_possible(longint now);
      int count;
      count = 0;
      for (int c = 0; c < 336; c++) begin
        frm_channel_model model;
        bit may_ds1;
        bit may_e1;
        int most;
        model = channels[c];
        if (now - model.last_byte_cycle > IDLE_FREED_CYCLES) continue;
        group_types(c / 4, now, may_ds1, may_e1);
        if (c % 4 == 3 && !may_ds1) continue;
        most = 0;
        foreach (model.hypotheses[h])
          if ((model.hypotheses[h].kind == KIND_HUNT || model.hypotheses[h].kind == KIND_WILD) &&
              (model.hypotheses[h].mode[1] ? may_e1 : may_ds1))
            most = model.hypotheses[h].mode == 3'b101 ? 2 : (most > 1 ? most : 1);
        foreach (model.writes[w])
          if (model.writes[w].mode[2] && (model.writes[w].mode[1] ? may_e1 : may_ds1))
            most = model.writes[w].mode == 3'b101 ? 2 : (most > 1 ? most : 1);
        count += most;
      end
      return count;
    endfunction

    function void group_write_begin(int group, bit e1, longint cycle);
      group_pending[group] = 1;
      group_pending_type[group] = e1;
      group_start[group] = cycle;
      group_ended[group] = 0;
    endfunction

    function void group_write_end(int group, longint cycle);
      group_ended[group] = 1;
      group_end[group] = cycle;
    endfunction

    // Everything in the engine is lost: reset or BIST
    // Words raised before a reset or BIST may be lost with the merge's contents
    function void cut(string reason);
      // words still owed by open states may or may not have gone out
      foreach (pending_owners[c]) begin
        foreach (channels[c].hypotheses[h]) begin
          foreach (channels[c].hypotheses[h].pending[p]) begin
            predicted_event_t entry;
            entry = channels[c].hypotheses[h].pending[p];
            entry.optional = 1;
            insert_predicted(entry);
            raised_count--;
          end
        end
      end
      for (int c = 0; c < 512; c++) channels[c].reset_to_disabled();
      foreach (signaling[i]) signaling[i] = 0;
      foreach (signaling_unknown[i]) signaling_unknown[i] = 0;
      pending_owners.delete();
      match_events(0);
      foreach (predicted[i]) predicted[i].optional = 1;
      writing_channels.delete();
      cut_window = 0;
      cut_done = 1;
    endfunction

    function void core_reset();
      cut("core reset");
      match_events(0);
      predicted.delete();
      foreach (group_e1[g]) begin
        group_e1[g] = 0;
        group_pending[g] = 0;
      end
      illegal_bytes.clear();
    endfunction

    function void clear_event_accounts();
      skipped_count = 0;
      overflow_reported = 0;
    endfunction

    // One ingress item, checked against the egress seen for it
    function bit process_item(longint cycle, longint seq, bit [8:0] channel, bit [7:0] data,
                              int truth_frame, int truth_bitpos, bit truth_clean, egress_t seen);
      frm_channel_model model;
      bit may_ds1;
      bit may_e1;
      int group;
      int member;
      bit consumed;
      frm_hypothesis next_set[$];
      frm_hypothesis survivors[$];
      string predictions;
      bit explained;
      bit could_hunt;
      int byte_index;
      bit handover_free;
      bit handover_due;

      report_cycle = cycle;
      frontier_seq = seq;
      last_processed_cycle = cycle;
      consumed = 0;
      explained = 0;
      could_hunt = 0;

      // legality
      if (channel >= 336) begin
        illegal_bytes.add(1, 0);
        if (seen.valid) report_error($sformatf("engine %0d: egress %s for illegal channel %0d", index,
                                               egress_text(seen), channel));
        return seen.valid;
      end
      group = channel / 4;
      member = channel % 4;
      group_types_at(group, cycle, may_ds1, may_e1);
      if (member == 3 && may_e1) begin
        if (!may_ds1) begin
          illegal_bytes.add(1, 0);
          if (seen.valid) report_error($sformatf("engine %0d: egress %s for channel %0d, member 3 of an E1 group",
                                                 index, egress_text(seen), channel));
          return seen.valid;
        end
        illegal_bytes.add(0, 1);
      end
      model = channels[channel];
      byte_index = model.bytes_seen;
      model.bytes_seen++;
      handover_free = model.handover_at < 0 && byte_index >= model.handover_earliest;
      handover_due = model.handover_at >= 0 && byte_index == model.handover_at;
      if (handover_due) model.handover_at = -1;

      // pending mode writes take effect at this visit or later
      model.resolve_writes_at(cycle);
      foreach (model.writes[w]) begin
        if (cycle >= model.writes[w].start_cycle) begin
          int count;
          count = model.hypotheses.size();
          for (int i = 0; i < count; i++) begin
            if (model.hypotheses[i].old_world) begin
              frm_hypothesis written;
              written = model.hypotheses[i].copy();
              written.epoch = model.writes[w].epoch;
              written.old_world = 0;
              written.new_world = 1;
              written.mode = model.writes[w].mode;
              written.kind = model.writes[w].mode[2] ? KIND_HUNT : KIND_DISABLED;
              if (!model.writes[w].mode[2]) written.mode = 0;
              written.clear_fields();
              model.hypotheses.push_back(written);
            end
          end
        end
      end

      // A hunt on payload without framing may lock on anything, so such a channel's output is left open
      if (model.stream != null && model.stream.unframed) begin
        foreach (model.hypotheses[i])
          if (model.hypotheses[i].kind == KIND_HUNT || model.hypotheses[i].kind == KIND_FRAME) begin
            model.hypotheses[i].kind = KIND_WILD;
            model.hypotheses[i].clear_fields();
            model.hypotheses[i].pending.delete();
            wild_channels[channel] = -1;
          end
      end

      // stale contexts and the handover from the hunt
      foreach (model.hypotheses[i]) begin
        frm_hypothesis hypothesis;
        bit eligible;
        hypothesis = model.hypotheses[i];
        hypothesis.result = '{default: 0};
        hypothesis.fork_request = 0;
        if (hypothesis.kind != KIND_DISABLED) begin
          bit stale_possible;
          bit stale_certain;
          stale_possible = hypothesis.mode[1] ? may_ds1 : may_e1;
          stale_certain = hypothesis.mode[1] ? !may_e1 : !may_ds1;
          if (stale_certain) begin
            hypothesis.kind = KIND_DISABLED;
            hypothesis.mode = 0;
            hypothesis.clear_fields();
          end else if (stale_possible) begin
            frm_hypothesis stale;
            stale = hypothesis.copy();
            stale.kind = KIND_DISABLED;
            stale.mode = 0;
            stale.clear_fields();
            next_set.push_back(stale);
          end
        end
        // a hunt whose handover byte is known hands over there and only there
        eligible = (hypothesis.kind == KIND_HUNT || hypothesis.kind == KIND_WILD) && truth_clean &&
                   model.stream != null && format_compatible(hypothesis.mode, model.stream.format);
        if (!(handover_due && eligible && hypothesis.kind == KIND_HUNT)) next_set.push_back(hypothesis);
        if (eligible && (handover_free || handover_due)) begin
          frm_hypothesis found;
          found = hypothesis.copy();
          found.handover(truth_frame, truth_bitpos);
          next_set.push_back(found);
        end
      end

      // walk the byte, splitting where the design's state is open
      for (int i = 7; i >= 0; i--) begin
        int count;
        count = next_set.size();
        for (int h = 0; h < count; h++) begin
          next_set[h].walk_bit(data[i]);
          if (next_set[h].fork_request) begin
            frm_hypothesis aligned;
            next_set[h].fork_request = 0;
            aligned = next_set[h].copy();
            aligned.e1_enter_mframed();
            next_set.push_back(aligned);
          end
        end
      end

      // keep what agrees with the egress seen
      predictions = "";
      foreach (next_set[h]) begin
        step_result_t result;
        egress_t predicted;
        result = next_set[h].result;
        predicted.valid = result.forward;
        predicted.channel = channel;
        predicted.timeslot = result.timeslot;
        predicted.data = result.data;
        predicted.frame_mark = result.frame_mark;
        predicted.mframe_mark = result.mframe_mark;
        if (next_set[h].kind == KIND_WILD) survivors.push_back(next_set[h]);
        else if (predicted == seen || (!predicted.valid && !seen.valid)) begin
          survivors.push_back(next_set[h]);
          if (seen.valid) explained = 1;
        end else predictions = {predictions, "\n      ", egress_text(predicted), " from ", next_set[h].describe()};
        if (next_set[h].kind == KIND_HUNT || (next_set[h].kind == KIND_FRAME && next_set[h].state == STATE_CONFIRM))
          could_hunt = 1;
      end
      if (seen.valid) consumed = 1;

      // An ESF hunt may hand over a false candidate when the FPS lies in the half it searches second:
      // the egress that follows is left open until the channel forwards in true alignment again.
      if (survivors.size() == 0 && seen.valid && could_hunt && next_set[0].mode == 3'b101 && !model.exact_hunt) begin
        frm_hypothesis wild;
        wild = new(KIND_WILD, 3'b101, next_set[0].epoch);
        wild.old_world = next_set[0].old_world;
        wild.new_world = next_set[0].new_world;
        survivors.push_back(wild);
        model.false_locks++;
        false_locks++;
        wild_channels[channel] = -1;
        for (int w = 0; w < 3; w++) signaling_unknown[signaling_word(channel, 0, 8 * w)] = '1;
        $display("NOTE cycle %0d: engine %0d channel %0d: ESF egress %s in no true alignment, taken as a false lock",
                 cycle, index, channel, egress_text(seen));
      end
      if (seen.valid) begin
        if (explained) model.true_run++;
        else model.true_run = 0;
      end
      if (survivors.size() == 0) begin
        if (cut_window) begin
          cut("BIST entry");
          return consumed;
        end
        report_error($sformatf("engine %0d channel %0d: egress %s matches no state the specification allows; expected one of:%s",
                               index, channel, egress_text(seen), predictions));
        model.reset_to_disabled();
        return consumed;
      end

      // events raised by this byte
      foreach (survivors[h]) begin
        step_result_t result;
        bit [25:0] word;
        bit [25:0] care;
        bit signaling_change;
        bit signaling_open;
        bit primed_after;
        result = survivors[h].result;
        primed_after = survivors[h].kind == KIND_FRAME && survivors[h].primed;
        signaling_change = 0;
        signaling_open = 0;
        word = 0;
        care = '1;
        if (result.sig_request) begin
          int address;
          bit [3:0] high;
          bit [3:0] low;
          bit [3:0] high_unknown;
          bit [3:0] low_unknown;
          address = signaling_word(channel, survivors[h].mode[1], result.sig_timeslot);
          if (survivors[h].mode[1]) begin
            high = result.sig_bits[7:4];
            low = result.sig_bits[3:0];
            signaling_change = high != nibble(address, result.sig_timeslot % 4) ||
                               low != nibble(address, result.sig_timeslot % 4 + 4);
            signaling_open = signaling_unknown[address][4 * (result.sig_timeslot % 4) +: 4] != 0 ||
                             signaling_unknown[address][4 * (result.sig_timeslot % 4 + 4) +: 4] != 0;
            high_unknown = 0;
            low_unknown = 0;
          end else begin
            bit [3:0] stored;
            stored = nibble(address, result.sig_timeslot % 8);
            high_unknown = signaling_unknown[address][4 * (result.sig_timeslot % 8) +: 4];
            high = (stored & ~result.sig_mask[7:4]) | (result.sig_bits[7:4] & result.sig_mask[7:4]);
            high_unknown = high_unknown & ~result.sig_mask[7:4];
            low = 0;
            low_unknown = 0;
            signaling_change = high != stored;
            signaling_open = (signaling_unknown[address][4 * (result.sig_timeslot % 8) +: 4] & result.sig_mask[7:4]) != 0;
          end
          signaling_change = signaling_change && primed_after;
          signaling_open = signaling_open && primed_after;
          word[12:8] = result.sig_timeslot;
          word[7:4] = high;
          word[3:0] = low;
          care[7:4] = ~high_unknown;
          care[3:0] = ~low_unknown;
          if (signaling_open) begin
            care[22] = 0;
            care[12:0] = 0;
          end
        end
        if (result.lof || result.crc_error || result.align_change || signaling_change || signaling_open) begin
          predicted_event_t entry;
          word[25] = result.lof;
          word[24] = result.crc_error;
          word[23] = result.align_change;
          word[22] = signaling_change;
          word[21:13] = channel;
          entry.seq = seq;
          entry.word = word;
          entry.care = care;
          entry.optional = signaling_open && !(result.lof || result.crc_error || result.align_change) && !signaling_change;
          survivors[h].pending.push_back(entry);
        end
      end

      // signaling writes must agree among the survivors
      begin
        bit written;
        step_result_t first;
        bit first_e1;
        written = 0;
        foreach (survivors[h]) begin
          step_result_t result;
          result = survivors[h].result;
          if (result.sig_request) begin
            if (!written) begin
              first = result;
              first_e1 = survivors[h].mode[1];
              written = 1;
            end else if (result.sig_timeslot != first.sig_timeslot || result.sig_bits != first.sig_bits ||
                         result.sig_mask != first.sig_mask) begin
              $display("NOTE cycle %0d: engine %0d channel %0d: open signaling write", cycle, index, channel);
            end
          end
        end
        if (written) begin
          int address;
          address = signaling_word(channel, first_e1, first.sig_timeslot);
          if (first_e1) begin
            signaling[address][4 * (first.sig_timeslot % 4) +: 4] = first.sig_bits[7:4];
            signaling[address][4 * (first.sig_timeslot % 4 + 4) +: 4] = first.sig_bits[3:0];
            signaling_unknown[address][4 * (first.sig_timeslot % 4) +: 4] = 0;
            signaling_unknown[address][4 * (first.sig_timeslot % 4 + 4) +: 4] = 0;
          end else begin
            int position;
            position = 4 * (first.sig_timeslot % 8);
            signaling[address][position +: 4] = (signaling[address][position +: 4] & ~first.sig_mask[7:4]) |
                                                 (first.sig_bits[7:4] & first.sig_mask[7:4]);
            signaling_unknown[address][position +: 4] = signaling_unknown[address][position +: 4] & ~first.sig_mask[7:4];
          end
        end
      end

      // merge equal states
      model.hypotheses.delete();
      foreach (survivors[h]) begin
        bit duplicate;
        bit [127:0] this_key;
        duplicate = 0;
        this_key = survivors[h].key();
        // a state reachable with and without a pending write survives either outcome
        foreach (model.hypotheses[k]) begin
          if (model.hypotheses[k].key() == this_key && model.hypotheses[k].same_pending(survivors[h])) begin
            duplicate = 1;
            if (survivors[h].epoch > model.hypotheses[k].epoch) model.hypotheses[k].epoch = survivors[h].epoch;
            model.hypotheses[k].old_world |= survivors[h].old_world;
            model.hypotheses[k].new_world |= survivors[h].new_world;
            break;
          end
        end
        if (!duplicate) model.hypotheses.push_back(survivors[h]);
      end
      if (model.hypotheses.size() > MAX_HYPOTHESES) begin
        report_error($sformatf("engine %0d channel %0d: model holds %0d open states", index, channel,
                               model.hypotheses.size()));
        while (model.hypotheses.size() > MAX_HYPOTHESES) void'(model.hypotheses.pop_back());
      end

      if (index == trace_engine && channel == trace_channel) begin
        $display("TRACE cycle %0d engine %0d channel %0d data %02h truth %0d/%0d seen %s", cycle, index, channel, data,
                 truth_frame, truth_bitpos, egress_text(seen));
        foreach (model.hypotheses[h]) begin
          $display("TRACE    %s%s%s%s", model.hypotheses[h].describe(),
                   model.hypotheses[h].result.align_change ? " ALIGN" : "", model.hypotheses[h].result.lof ? " LOF" : "",
                   model.hypotheses[h].result.sig_request ? $sformatf(" SIG ts %0d bits %02h mask %02h",
                   model.hypotheses[h].result.sig_timeslot, model.hypotheses[h].result.sig_bits,
                   model.hypotheses[h].result.sig_mask) : "");
          foreach (model.hypotheses[h].pending[p])
            $display("TRACE      owes %s", event_text(model.hypotheses[h].pending[p].word));
        end
      end
      // a false lock ends once the channel forwards in true alignment for two frames
      if (model.true_run >= WILD_RELEASE) begin
        bit released;
        released = 0;
        for (int h = model.hypotheses.size() - 1; h >= 0; h--)
          if (model.hypotheses[h].kind == KIND_WILD) begin
            model.hypotheses.delete(h);
            released = 1;
          end
        if (released) wild_channels[channel] = cycle;
      end

      commit_events(model);
      model.snapshot_watches(cycle);

      // reframe bound
      if (seen.valid) begin
        model.bytes_forwarded++;
        egress_count++;
      end
      if (model.all_forwarding()) begin
        if (model.armed) begin
          model.reframe_count++;
          if (model.armed_bytes > model.reframe_bytes_max) model.reframe_bytes_max = model.armed_bytes;
        end
        model.armed = 0;
        model.was_forwarding = 1;
      end else begin
        if (model.was_forwarding && model.hypotheses.size() == 1 && model.hypotheses[0].kind == KIND_HUNT &&
            model.writes.size() == 0 && model.stream != null && !model.stream.ais) begin
          model.arm(model.bound_bytes > 0 ? model.bound_bytes : reframe_bound_bytes(model.stream.format));
        end
        if (model.hypotheses.size() == 1 && model.hypotheses[0].kind != KIND_FRAME) model.was_forwarding = 0;
        if (model.armed) begin
          model.armed_bytes++;
          if (model.armed_bytes == model.bound_bytes + 1)
            report_error($sformatf("engine %0d channel %0d (%s): not framed within the bound of %0d bytes", index,
                                   channel, model.stream == null ? "no stream" : format_name(model.stream.format),
                                   model.bound_bytes));
        end
      end
      return consumed;
    endfunction

    function bit format_compatible(bit [2:0] mode, int stream_format);
      int mode_format;
      mode_format = format_of(mode);
      if (mode[1] == 0) return mode_format == stream_format;
      return stream_format == FORMAT_E1 || stream_format == FORMAT_E1_CRC4;
    endfunction

    // Events every survivor owes are final
    function void commit_events(frm_channel_model model);
      bit wild;
      int first;
      wild = 0;
      first = -1;
      foreach (model.hypotheses[h]) begin
        if (model.hypotheses[h].kind == KIND_WILD) wild = 1;
        else if (first < 0) first = h;
      end
      while (first >= 0) begin
        predicted_event_t head;
        bit common;
        if (model.hypotheses[first].pending.size() == 0) break;
        head = model.hypotheses[first].pending[0];
        common = 1;
        foreach (model.hypotheses[h]) begin
          if (model.hypotheses[h].kind == KIND_WILD) continue;
          if (model.hypotheses[h].pending.size() == 0 || model.hypotheses[h].pending[0].seq != head.seq ||
              model.hypotheses[h].pending[0].word != head.word) common = 0;
        end
        if (!common) break;
        foreach (model.hypotheses[h])
          if (model.hypotheses[h].kind != KIND_WILD) void'(model.hypotheses[h].pending.pop_front());
        if (wild) head.optional = 1;
        insert_predicted(head);
      end
      begin
        bit owes;
        owes = 0;
        foreach (model.hypotheses[h])
          if (model.hypotheses[h].kind != KIND_WILD && model.hypotheses[h].pending.size() > 0) owes = 1;
        if (owes) pending_owners[model.number] = 1;
        else if (pending_owners.exists(model.number)) pending_owners.delete(model.number);
      end
    endfunction

    function void insert_predicted(predicted_event_t entry);
      int position;
      if (index == trace_engine && entry.word[21:13] == trace_channel)
        $display("TRACE committed %s at item %0d", event_text(entry.word), entry.seq);
      raised_count++;
      position = predicted.size();
      while (position > 0 && predicted[position - 1].seq > entry.seq) position--;
      predicted.insert(position, entry);
    endfunction

    function longint final_limit();
      longint limit;
      limit = frontier_seq + 1;
      foreach (pending_owners[c]) begin
        foreach (channels[c].hypotheses[h]) begin
          if (channels[c].hypotheses[h].kind == KIND_WILD) continue;
          if (channels[c].hypotheses[h].pending.size() > 0 && channels[c].hypotheses[h].pending[0].seq < limit)
            limit = channels[c].hypotheses[h].pending[0].seq;
        end
      end
      return limit;
    endfunction

    // Delivered words must be the predicted ones in order, with gaps only where words were dropped. A word
    // may arrive before the model has predicted it, so an unmatched word waits a while before it counts.
    function void match_events(longint now);
      longint limit;
      while (predicted.size() > 0 && predicted[0].optional && now - predicted[0].seq > 4096)
        void'(predicted.pop_front());
      if (delivered.size() == 0) return;
      limit = final_limit();
      while (delivered.size() > 0) begin
        int position;
        position = -1;
        for (int i = 0; i < predicted.size() && predicted[i].seq < limit; i++) begin
          if (event_equal(predicted[i], delivered[0])) begin
            position = i;
            break;
          end
        end
        if (position < 0) begin
          // states still open may owe the word, so wait for them to resolve
          if (now - delivered_cycle[0] < 64) break;
          if (pending_owners.size() > 0 && now - delivered_cycle[0] < 20000) break;
          if (wild_channels.exists(delivered[0][21:13]) &&
              (wild_channels[delivered[0][21:13]] < 0 || delivered_cycle[0] < wild_channels[delivered[0][21:13]] + 300)) begin
            tolerated_count++;
            void'(delivered.pop_front());
            void'(delivered_cycle.pop_front());
            continue;
          end
          report_error($sformatf("engine %0d: event %s delivered but never raised", index, event_text(delivered[0])));
          void'(delivered.pop_front());
          void'(delivered_cycle.pop_front());
          continue;
        end
        for (int i = 0; i < position; i++) begin
          if (!predicted[0].optional) begin
            skipped_count++;
            if (strict_events)
              report_error($sformatf("engine %0d: event %s raised at item %0d not delivered (next delivered %s)",
                                     index, event_text(predicted[0].word), predicted[0].seq,
                                     event_text(delivered[0])));
          end
          void'(predicted.pop_front());
        end
        void'(predicted.pop_front());
        void'(delivered.pop_front());
        void'(delivered_cycle.pop_front());
        matched_count++;
      end
    endfunction

    // States still open when the stimulus stops are settled by the words the drain delivered. The state owing
    // the most words that all arrived is kept. When no state qualifies, the first is kept and its words are
    // reported missing.
    function void settle_open_states();
      int owners[$];
      foreach (pending_owners[c]) owners.push_back(c);
      foreach (owners[o]) begin
        frm_channel_model model;
        int chosen;
        int chosen_count;
        model = channels[owners[o]];
        chosen = -1;
        chosen_count = -1;
        foreach (model.hypotheses[h]) begin
          int next;
          bit arrived;
          if (model.hypotheses[h].kind == KIND_WILD) continue;
          next = 0;
          arrived = 1;
          foreach (model.hypotheses[h].pending[p]) begin
            while (next < delivered.size() && !event_equal(model.hypotheses[h].pending[p], delivered[next])) next++;
            if (next == delivered.size()) arrived = 0;
            else next++;
          end
          if (chosen < 0 || (arrived && model.hypotheses[h].pending.size() > chosen_count)) begin
            chosen = h;
            chosen_count = arrived ? model.hypotheses[h].pending.size() : -1;
          end
        end
        if (chosen < 0) continue;
        if (index == trace_engine && owners[o] == trace_channel)
          $display("TRACE settled at the end on a state owing %0d words", model.hypotheses[chosen].pending.size());
        for (int h = model.hypotheses.size() - 1; h >= 0; h--)
          if (h != chosen && model.hypotheses[h].kind != KIND_WILD) model.hypotheses.delete(h);
        commit_events(model);
      end
    endfunction

    // At the end every delivered word is accounted for and every raised word was delivered or reported dropped
    function void final_event_check(bit complete);
      settle_open_states();
      match_events(longint'(1) << 40);
      if (delivered.size() > 0)
        report_error($sformatf("engine %0d: %0d delivered event words were never raised, first %s", index,
                               delivered.size(), event_text(delivered[0])));
      foreach (predicted[i]) begin
        if (!predicted[i].optional) begin
          skipped_count++;
          if (strict_events)
            report_error($sformatf("engine %0d: event %s raised at item %0d was never delivered", index,
                                   event_text(predicted[i].word), predicted[i].seq));
        end
      end
      predicted.delete();
      if (complete && skipped_count != overflow_reported)
        report_error($sformatf("engine %0d: %0d raised event words missing but overflow words report %0d dropped",
                               index, skipped_count, overflow_reported));
    endfunction

    // Writes known to have taken effect, also on channels that no byte visits
    function void resolve_writes(longint frontier_cycle);
      int done[$];
      foreach (writing_channels[c]) begin
        channels[c].resolve_writes_at(frontier_cycle);
        if (channels[c].writes.size() == 0) done.push_back(c);
      end
      foreach (done[i]) writing_channels.delete(done[i]);
    endfunction

    // CONTEXT READS
    function void watch_begin(int channel, int id, longint cycle);
      read_watch_t watch;
      watch.id = id;
      watch.start_cycle = cycle;
      watch.end_cycle = 0;
      watch.ended = 0;
      watch.frozen = 0;
      watch.returned = 0;
      channels[channel].watches.push_back(watch);
      watching_channels[channel] = 1;
      channels[channel].watch_values[id] = {};
      channels[channel].watch_masks[id] = {};
      channels[channel].snapshot_watches(cycle);
    endfunction

    function void watch_end(int channel, int id, longint cycle, bit ok, bit [47:0] returned);
      frm_channel_model model;
      model = channels[channel];
      foreach (model.watches[w]) begin
        if (model.watches[w].id == id) begin
          if (!ok) begin
            model.watches.delete(w);
            model.watch_values.delete(id);
            model.watch_masks.delete(id);
          end else begin
            model.watches[w].ended = 1;
            model.watches[w].end_cycle = cycle;
            model.watches[w].returned = returned;
          end
          return;
        end
      end
    endfunction

    function void check_watches(longint frontier_cycle);
      int idle[$];
      foreach (watching_channels[c]) begin
        frm_channel_model model;
        model = channels[c];
        if (model.watches.size() == 0) begin
          idle.push_back(c);
          continue;
        end
        for (int w = model.watches.size() - 1; w >= 0; w--) begin
          if (model.watches[w].ended && frontier_cycle >= model.watches[w].end_cycle) begin
            bit match;
            int id;
            bit [47:0] returned;
            string allowed;
            id = model.watches[w].id;
            returned = model.watches[w].returned;
            match = 0;
            allowed = "";
            for (int i = 0; i < model.watch_values[id].size(); i++) begin
              if (((returned ^ model.watch_values[id][i]) & model.watch_masks[id][i]) == 0) match = 1;
              if (i < 6) allowed = {allowed, $sformatf(" %012h/%012h", model.watch_values[id][i],
                                                         model.watch_masks[id][i])};
            end
            if (!match)
              report_error($sformatf("engine %0d channel %0d: CTX_READ returned %012h, not a context the channel held (value/mask:%s)",
                                     index, c, returned, allowed));

            // the mode read back settles states that differ only in mode
            if (match && model.writes.size() == 0) begin
              bit any;
              any = 0;
              foreach (model.hypotheses[h]) if (model.hypotheses[h].mode == returned[47:45]) any = 1;
              if (any)
                for (int h = model.hypotheses.size() - 1; h >= 0; h--)
                  if (model.hypotheses[h].mode != returned[47:45]) model.hypotheses.delete(h);
              commit_events(model);
            end
            model.watches.delete(w);
            model.watch_values.delete(id);
            model.watch_masks.delete(id);
          end
        end
      end
      foreach (idle[i]) watching_channels.delete(idle[i]);
    endfunction

    // MODE WRITES
    function int mode_write_begin(int channel, bit [2:0] mode, longint cycle);
      pending_write_t write;
      frm_channel_model model;
      model = channels[channel];
      if (model.writes.size() > 0)
        report_error($sformatf("bench: two mode writes at once to engine %0d channel %0d", index, channel));
      model.epoch++;
      write.epoch = model.epoch;
      write.mode = mode;
      write.start_cycle = cycle;
      write.end_cycle = 0;
      write.ended = 0;
      write.certain = 1;
      model.writes.push_back(write);
      model.armed = 0;
      model.was_forwarding = 0;
      return write.epoch;
    endfunction

    // applied: DONE seen; not applied: refused; unknown: lost in a ring reset
    function void mode_write_end(int channel, int epoch_value, longint cycle, int outcome);
      frm_channel_model model;
      model = channels[channel];
      foreach (model.writes[w]) begin
        if (model.writes[w].epoch == epoch_value) begin
          if (outcome == WRITE_REFUSED) begin
            model.writes.delete(w);
            for (int i = model.hypotheses.size() - 1; i >= 0; i--)
              if (!model.hypotheses[i].old_world) model.hypotheses.delete(i);
            foreach (model.hypotheses[i]) model.hypotheses[i].new_world = 0;
            if (model.hypotheses.size() == 0) begin
              report_error($sformatf("engine %0d channel %0d: model lost every state", index, channel));
              model.reset_to_disabled();
            end
          end else begin
            // a request lost in a ring reset can still reach a visit until the core side sees the reset
            model.writes[w].ended = 1;
            model.writes[w].end_cycle = outcome == WRITE_UNKNOWN ? cycle + 16 : cycle;
            model.writes[w].certain = outcome == WRITE_APPLIED;
            writing_channels[channel] = 1;
          end
          return;
        end
      end
    endfunction
  endclass

endpackage
