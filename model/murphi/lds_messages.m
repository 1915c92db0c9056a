-- LDS request and return messages

const
  CREDITS: 2;
  BUFFER_ENTRIES: 2;
  RECEIVER_ENTRIES: 2;
  -- Tags wrap at 4 to keep the state space small, so a transfer that skips
  -- four whole requests would go unnoticed. At most five can be outstanding.
  TAGS: 4;
  OUTSTANDING: 6;

type
  lane_t: 0..1;
  lanes_t: array [lane_t] of boolean;
  tag_t: 0..TAGS-1;
  credit_t: 0..CREDITS;
  kind_t: enum { ACCESS, CONFIG, COMPARAND };

  request_t: record
    kind: kind_t;
    tag: tag_t;
    mask: lanes_t;
    dropped: lanes_t;
    broadcast: boolean;
  end;

  transfer_t: record
    tag: tag_t;
    mask: lanes_t;
    last: boolean;
  end;

  expected_t: record
    tag: tag_t;
    mask: lanes_t;
    dropped: lanes_t;
  end;

var
  -- issue side
  next_tag: tag_t;
  reset_done: boolean;

  -- LDS
  in_reset: boolean;
  buffer: array [0..BUFFER_ENTRIES-1] of request_t;
  buffer_count: 0..BUFFER_ENTRIES;
  scan_busy: boolean;
  scan: request_t;
  scan_pending: lanes_t;
  scan_first: boolean;
  credits: credit_t;

  -- transfers between the launch registers and the ret_ pins
  pipe: array [0..CREDITS-1] of transfer_t;
  pipe_count: 0..CREDITS;

  -- ret_credit pulses on their way back to the LDS
  credit_wire: credit_t;

  -- receiver
  held: 0..RECEIVER_ENTRIES;
  reported: lanes_t;

  -- accepted requests that still owe transfers, oldest first
  expected: array [0..OUTSTANDING-1] of expected_t;
  expected_count: 0..OUTSTANDING;

function none(lanes: lanes_t): boolean;
begin
  return forall i: lane_t do !lanes[i] endforall;
end;

procedure clear_lanes(var lanes: lanes_t);
begin
  for i: lane_t do
    lanes[i] := false;
  end;
end;

procedure clear_lds();
begin
  for i: 0..BUFFER_ENTRIES-1 do
    undefine buffer[i];
  end;
  buffer_count := 0;
  scan_busy := false;
  undefine scan;
  undefine scan_pending;
  undefine scan_first;
  credits := CREDITS;
  for i: 0..CREDITS-1 do
    undefine pipe[i];
  end;
  pipe_count := 0;
end;

procedure clear_receiver();
begin
  held := 0;
  clear_lanes(reported);
  for i: 0..OUTSTANDING-1 do
    undefine expected[i];
  end;
  expected_count := 0;
end;

startstate "reset"
begin
  next_tag := 0;
  reset_done := false;
  in_reset := false;
  clear_lds();
  credit_wire := 0;
  clear_receiver();
end;

-- accept a request into the input buffer
ruleset kind: kind_t; mask_0: boolean; mask_1: boolean; drop_0: boolean; drop_1: boolean; broadcast: boolean do
  rule "LDS accepts a request"
    !in_reset & buffer_count < BUFFER_ENTRIES
    & (kind = ACCESS | (!mask_0 & !mask_1 & !drop_0 & !drop_1 & !broadcast))
    & (!drop_0 | mask_0) & (!drop_1 | mask_1)
    & (!broadcast | (mask_0 & mask_1 & !drop_0 & !drop_1))
    & (!drop_1 | !mask_0 | !drop_0)
    & (!drop_1 | mask_0)
  ==>
  var
    request: request_t;
  begin
    -- The input stage applies a configuration itself. It takes no buffer
    -- entry and owes no transfer.
    if kind != CONFIG then
      request.kind := kind;
      request.mask[0] := mask_0;
      request.mask[1] := mask_1;
      request.dropped[0] := drop_0;
      request.dropped[1] := drop_1;
      request.broadcast := broadcast;
      if kind = COMPARAND then
        undefine request.tag;
      else
        assert expected_count < OUTSTANDING "more requests in flight than the model holds";
        request.tag := next_tag;
        next_tag := (next_tag + 1) % TAGS;
        expected[expected_count].tag := request.tag;
        expected[expected_count].mask := request.mask;
        expected[expected_count].dropped := request.dropped;
        expected_count := expected_count + 1;
      end;
      buffer[buffer_count] := request;
      buffer_count := buffer_count + 1;
    end;
  end;
endruleset;

-- move the buffer head into the scan
rule "scan takes the buffer head"
  !in_reset & !scan_busy & buffer_count > 0
==>
begin
  scan := buffer[0];
  scan_busy := true;
  for i: lane_t do
    scan_pending[i] := buffer[0].mask[i] & !buffer[0].dropped[i];
  end;
  scan_first := true;
  for i: 0..BUFFER_ENTRIES-2 do
    buffer[i] := buffer[i + 1];
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- send a comparand pass, which needs no credit
rule "scan sends the comparand pass"
  !in_reset & scan_busy & scan.kind = COMPARAND
==>
begin
  scan_busy := false;
  undefine scan;
  undefine scan_pending;
  undefine scan_first;
end;

-- launch a pass, replaying the lanes it leaves pending
rule "scan launches a pass"
  !in_reset & scan_busy & scan.kind != COMPARAND & credits > 0
==>
var
  served: lanes_t;
  transfer: transfer_t;
begin
  served[0] := scan_pending[0];
  served[1] := scan_pending[1] & (scan.broadcast | !scan_pending[0]);
  transfer.tag := scan.tag;
  for i: lane_t do
    transfer.mask[i] := served[i] | (scan_first & scan.dropped[i]);
    scan_pending[i] := scan_pending[i] & !served[i];
  end;
  transfer.last := none(scan_pending);

  assert pipe_count < CREDITS "pass launched with no room for its transfer";
  pipe[pipe_count] := transfer;
  pipe_count := pipe_count + 1;
  credits := credits - 1;

  scan_first := false;
  if transfer.last then
    scan_busy := false;
    undefine scan;
    undefine scan_pending;
    undefine scan_first;
  end;
end;

-- deliver the oldest transfer to the receiver
rule "LDS returns a transfer"
  !in_reset & pipe_count > 0
==>
var
  transfer: transfer_t;
  head: expected_t;
begin
  transfer := pipe[0];
  for i: 0..CREDITS-2 do
    pipe[i] := pipe[i + 1];
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  -- check the transfer against the oldest request that owes one
  if held = RECEIVER_ENTRIES then
    error "receiver buffer overflows";
  end;
  if expected_count = 0 then
    error "transfer for a request that owes none";
  end;
  head := expected[0];
  if transfer.tag != head.tag then
    error "transfer out of acceptance order";
  end;
  if !transfer.last & none(transfer.mask) then
    error "empty transfer before the last";
  end;
  for i: lane_t do
    if transfer.mask[i] & reported[i] then
      error "lane reported twice";
    end;
    if transfer.mask[i] & !head.mask[i] then
      error "lane reported that the request did not have";
    end;
    if none(reported) & head.dropped[i] & !transfer.mask[i] then
      error "dropped lane missing from the first transfer";
    end;
  end;
  if transfer.mask[1] & !head.dropped[1] & !transfer.mask[0] & head.mask[0] & !head.dropped[0] & !reported[0] then
    error "lane 1 served before lane 0";
  end;

  for i: lane_t do
    reported[i] := reported[i] | transfer.mask[i];
  end;
  if transfer.last then
    if reported != head.mask then
      error "last transfer with lanes never reported";
    end;
    for i: 0..OUTSTANDING-2 do
      expected[i] := expected[i + 1];
    end;
    expected_count := expected_count - 1;
    undefine expected[expected_count];
    clear_lanes(reported);
  end;
  held := held + 1;
end;

-- drain one entry and return its credit
rule "receiver drains an entry"
  !in_reset & held > 0
==>
begin
  held := held - 1;
  if credit_wire = CREDITS then
    error "more credits on the wire than exist";
  end;
  credit_wire := credit_wire + 1;
end;

-- count a returned credit, or drop it during reset
rule "LDS takes a credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if !in_reset then
    if credits = CREDITS then
      error "credit returned with every credit held";
    end;
    credits := credits + 1;
  end;
end;

-- Reset the LDS and the receiver together, once. A second reset would let
-- the liveness check reach an empty state by dropping requests.
rule "reset asserted"
  !in_reset & !reset_done
==>
begin
  in_reset := true;
  reset_done := true;
  clear_lds();
  clear_receiver();
end;

-- Release only once the credit wire is empty. The minimum reset length covers
-- the ret_credit pin register, so a credit sent before the reset can never be
-- counted after it.
rule "reset released"
  in_reset & credit_wire = 0
==>
begin
  in_reset := false;
end;

invariant "credits never exceed their number"
  credits <= CREDITS;

invariant "every credit is held, spent on a transfer in flight, or on its way back"
  in_reset | credits + pipe_count + held + credit_wire = CREDITS;

-- Ask for a state after the one reset, so that only draining, not a reset,
-- can empty the LDS.
liveness "every accepted request completes"
  reset_done & !in_reset & expected_count = 0 & buffer_count = 0 & !scan_busy;
