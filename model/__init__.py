from .params import ParameterError, read_ts_width
from .scheduler import CellResult, Dequeue, Match, ModelError, Scheduler
from .trace import Log, ReplayError, TraceError, model_lines, parse_log, replay, served_counts

__all__ = [
    "CellResult", "Dequeue", "Log", "Match", "ModelError", "ParameterError", "ReplayError", "Scheduler",
    "TraceError", "model_lines", "parse_log", "read_ts_width", "replay", "served_counts",
]
