-- LDS bank pipeline

const
  TRACKED: 0;

type
  lane_t: 0..1;
  macro_t: 0..1;
  -- Dword d of the bank lies in macro d % 2, row d / 2, as A[7] selects the macro.
  dword_t: 0..3;
  value_t: 0..3;
  -- RMW stands for every integer atomic and for sub-dword stores, which take
  -- the same path through the bank.
  op_t: enum { LOAD, STORE, RMW, FADD };

  -- value is the sequential value of dword 0 before the pass, checked against
  -- the macro or forwarding register when read, and the FP32 result in the
  -- stage register
  pass_t: record
    valid: boolean;
    op: op_t;
    dword: dword_t;
    lane: lane_t;
    value: value_t;
  end;

var
  -- scan
  want_request: boolean;
  scan_op: op_t;
  pending: array [lane_t] of boolean;
  target: array [lane_t] of dword_t;
  stalls: 0..2;

  -- pass registers at edges 2, 3 and 4, and the FP32 stage register at edge 5
  launch: pass_t;
  capture: pass_t;
  access: pass_t;
  fp_stage: pass_t;

  -- Contents of dword 0 in its macro, and its sequential result in grant
  -- order. The other dwords carry no value: rows and macros are
  -- interchangeable and no operation moves data between dwords, so a fault
  -- on any dword shows on dword 0 as well.
  memory: value_t;
  ideal: value_t;

function macro(d: dword_t): macro_t;
begin
  return d % 2;
end;

function integer_rmw(op: op_t): boolean;
begin
  return op = RMW;
end;

function reads(op: op_t): boolean;
begin
  return op != STORE;
end;

-- Give each lane fixed data (lane 0 carries 1, lane 1 carries 2) so that the
-- request holds no data bits. The integer function below is not commutative,
-- so lane order still changes the result.
function lane_data(lane: lane_t): value_t;
begin
  return lane + 1;
end;

-- Stand in for FP32 add with a commutative function unlike the integer add.
function fp_add(a: value_t; b: value_t): value_t;
begin
  return (a + b + 1) % 4;
end;

function apply(op: op_t; old: value_t; data: value_t): value_t;
begin
  switch op
    case LOAD: return old;
    case STORE: return data;
    case RMW: return (3 * old + data) % 4;
    case FADD: return fp_add(old, data);
  end;
end;

-- Apply the scan's hazard table against the grants of the last two cycles.
function hazard_free(op: op_t; d: dword_t; previous: pass_t; before: pass_t): boolean;
begin
  if previous.valid then
    if integer_rmw(previous.op) & macro(d) = macro(previous.dword)
       & !(d = previous.dword & (op = LOAD | integer_rmw(op))) then
      return false;
    end;
    if previous.op = FADD then
      if d = previous.dword then
        return false;
      end;
      if (integer_rmw(op) | op = FADD) & macro(d) = macro(previous.dword) then
        return false;
      end;
    end;
  end;
  if before.valid & before.op = FADD & macro(d) = macro(before.dword) then
    return false;
  end;
  return true;
end;

procedure clear_pass(var stage: pass_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "reset"
begin
  want_request := true;
  undefine scan_op;
  for lane: lane_t do
    pending[lane] := false;
    undefine target[lane];
  end;
  stalls := 0;
  clear_pass(launch);
  clear_pass(capture);
  clear_pass(access);
  clear_pass(fp_stage);
  memory := 0;
  ideal := 0;
end;

-- Load the next request, or leave the scan idle for a cycle. A request with
-- lane 1 alone is left out to keep the state space small, as it only differs
-- from lane 0 alone in its data.
ruleset op: op_t; active_0: boolean; dword_0: dword_t; active_1: boolean; dword_1: dword_t do
  rule "issue the next request"
    want_request
    & (active_0 | dword_0 = 0) & (active_1 | dword_1 = 0)
    & (active_0 | !active_1)
    & (active_0 | op = LOAD)
  ==>
  begin
    want_request := false;
    pending[0] := active_0;
    pending[1] := active_1;
    if active_0 | active_1 then
      scan_op := op;
    end;
    if active_0 then
      target[0] := dword_0;
    end;
    if active_1 then
      target[1] := dword_1;
    end;
  end;
endruleset;

rule "clock edge"
  !want_request
==>
var
  accesses: array [macro_t] of 0..3;
  old_memory: value_t;
  old_access: pass_t;
  forward: value_t;
  lane: lane_t;
  grant: pass_t;
begin
  old_memory := memory;
  old_access := access;
  for m: macro_t do
    accesses[m] := 0;
  end;

  -- write the FP32 result into its macro (edge 6)
  if fp_stage.valid then
    if fp_stage.dword = TRACKED then
      memory := fp_stage.value;
    end;
    accesses[macro(fp_stage.dword)] := accesses[macro(fp_stage.dword)] + 1;
  end;
  clear_pass(fp_stage);

  -- write back integer results and load the FP32 stage (edge 5)
  if access.valid & integer_rmw(access.op) then
    if access.dword = TRACKED then
      memory := apply(access.op, access.value, lane_data(access.lane));
      forward := memory;
    end;
    accesses[macro(access.dword)] := accesses[macro(access.dword)] + 1;
  end;
  if access.valid & access.op = FADD then
    fp_stage := access;
    if access.dword = TRACKED then
      fp_stage.value := apply(FADD, access.value, lane_data(access.lane));
    end;
  end;

  -- Read or write the macro, or take the forwarding register (edge 4). The
  -- forwarding register is loaded at this same edge and read in the next
  -- cycle, so its value is taken here and checked at once.
  access := capture;
  if capture.valid then
    if capture.op = STORE then
      if capture.dword = TRACKED then
        memory := lane_data(capture.lane);
      end;
      accesses[macro(capture.dword)] := accesses[macro(capture.dword)] + 1;
    elsif old_access.valid & integer_rmw(old_access.op) & old_access.dword = capture.dword
          & (capture.op = LOAD | integer_rmw(capture.op)) then
      if capture.dword = TRACKED & forward != capture.value then
        error "forwarded value is not the latest write in grant order";
      end;
    else
      if capture.dword = TRACKED & old_memory != capture.value then
        error "read does not see the latest write in grant order";
      end;
      accesses[macro(capture.dword)] := accesses[macro(capture.dword)] + 1;
    end;
  end;

  for m: macro_t do
    if accesses[m] > 1 then
      error "two accesses to one macro at one edge";
    end;
  end;

  -- Grant the lowest pending lane if the hazard table allows it (edge 2).
  -- A blocked lowest lane stalls the bank, and no higher lane is granted in
  -- its place, which keeps stores and atomics in lane order.
  clear_pass(grant);
  if pending[0] | pending[1] then
    lane := pending[0] ? 0 : 1;
    if hazard_free(scan_op, target[lane], launch, capture) then
      grant.valid := true;
      grant.op := scan_op;
      grant.dword := target[lane];
      if scan_op != LOAD then
        grant.lane := lane;
      end;
      if target[lane] = TRACKED then
        grant.value := ideal;
        ideal := apply(scan_op, ideal, lane_data(lane));
      end;
      pending[lane] := false;
      undefine target[lane];
      if scan_op = LOAD & pending[1] & target[1] = grant.dword then
        pending[1] := false;
        undefine target[1];
      end;
      stalls := 0;
    else
      if stalls = 2 then
        error "scan stalls a third cycle in a row";
      end;
      stalls := stalls + 1;
    end;
  end;
  capture := launch;
  launch := grant;

  if !pending[0] & !pending[1] then
    undefine scan_op;
    want_request := true;
  end;
end;

invariant "memory equals the sequential result whenever the pipeline is empty"
  launch.valid | capture.valid | access.valid | fp_stage.valid | memory = ideal;
